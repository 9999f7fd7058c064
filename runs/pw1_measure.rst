.. ---------------------------------------------------------------------------
.. pw1_measure.rst    Sustained power split of release run R2
.. ---------------------------------------------------------------------------

============================================
PW1: where the sustained power of R2 goes
============================================

PW1 measures R2's final database (``final/kuban_isp.odb``, the slow SPEF)
at the slow corner in function mode, with the activity of the workload
run over the sustained window, 346,580 to 538,720 ns (19,214 pixel clock
cycles, the ``workload.saif`` of R2's ``idle_power`` check). Every one of
the 144,232 pins was annotated from the SAIF. ``scripts/power_split.tcl``
reads the design exactly as ``scripts/idle_power.tcl`` does and writes
the power of every instance, the clock tree and each register's enable
path as tables. ``scripts/power_split.py`` sums them by group, unit and
register bank. The Tcl session takes about 70 s on two threads and the
sums 10 s::

   ODB=... SPEF=... SAIF=... WORK=<folder> openroad -exit scripts/power_split.tcl
   python3 scripts/power_split.py <folder>

1. Groups
=========

The per-instance figures add up to those of ``sta::design_power``, to the
microwatt, in every group. The split is the one ``idle_power`` gives
(24.45 mW in standard cells, 5.71 mW in the SRAMs).

.. table:: Power by group, slow corner, sustained window (mW)

   ================ ========= ========= ======== ========
   group            internal  switching leakage  total
   ================ ========= ========= ======== ========
   clock network    4.206     3.658     0.005    7.869
   registers        12.439    0.695     0.019    13.153
   combinational    1.155     2.254     0.019    3.428
   standard cells   17.800    6.606     0.043    24.450
   SRAMs            5.689     0.000     0.016    5.706
   ================ ========= ========= ======== ========

Register power is almost all internal power, and most of it is clock pin
power. A fit over the 5,804 ``sg13g2_sdfrbpq_1`` registers gives 16.2 fJ
per clock transition and 47 fJ per D transition, so a register costs
3.2 uW while its clock runs at 100 MHz, whether it loads or not.

2. Units
========

Cells are taken by the unit in their name. Cells that the flow added
(placement, fanout, hold and scan buffers) go to the unit they drive,
and to the top level where they drive more than one. Clock buffers,
dummy loads and the unit clock gates go to the unit of all their sinks,
and otherwise to the shared tree. The reset synchronizers are counted at
the top level.

.. table:: Power by unit, slow corner, sustained window (mW)

   ================== ====== ======== ====== ====== ======== ========= ======= ======
   unit               clock  register comb.  SRAM   internal switching leakage total
   ================== ====== ======== ====== ====== ======== ========= ======= ======
   u_spatial          3.081  6.541    2.585  1.520  9.990    3.713     0.025   13.728
   u_temporal         1.448  2.718    0.468  0.000  3.526    1.099     0.010   4.634
   u_defect           1.307  1.941    0.146  0.937  3.572    0.749     0.010   4.331
   u_histogram        0.789  1.151    0.045  2.771  4.342    0.407     0.007   4.755
   u_regs             0.002  0.014    0.040  0.000  0.022    0.033     0.002   0.056
   u_ring_node        0.090  0.102    0.000  0.000  0.146    0.045     0.001   0.192
   u_tonemap          0.218  0.280    0.066  0.294  0.672    0.184     0.002   0.858
   u_palette          0.128  0.192    0.003  0.183  0.424    0.081     0.001   0.506
   u_sensor_if        0.174  0.205    0.023  0.000  0.308    0.094     0.001   0.402
   top level          0.001  0.008    0.053  0.000  0.027    0.035     0.001   0.062
   clock tree, shared 0.630  0.000    0.000  0.000  0.461    0.168     0.001   0.630
   ================== ====== ======== ====== ====== ======== ========= ======= ======

The unit clock gates are not open through the whole window. Their open
fraction, read from the gated clock's transitions, follows the enable
(``GATE``) duty of each ``sg13g2_slgcp_1``:

.. table:: Unit clock gates over the sustained window

   ============= ============ ==============
   unit          GATE duty    cycles open
   ============= ============ ==============
   u_histogram   0.761        76.1%
   u_defect      0.695        69.5%
   u_sensor_if   0.693        69.3%
   u_tonemap     0.620        62.0%
   u_spatial     0.595        59.5%
   u_temporal    0.473        47.3%
   u_palette     0.446        44.6%
   u_regs        0.001        0.05%
   ============= ============ ==============

The register ring's 151 registers run on ``ring_clk`` without a gate.

3. Register banks
=================

A bank is a register of the RTL with its last bit index removed. The
netlist holds 2,460 enable registers, counted from the cell types that
synthesis names them by (``$_DFFE_``, ``$_SDFFE_`` and ``$_SDFFCE_``).
Traced from D, 1,593 of them load through an ``sg13g2_mux2`` with their
own Q on the other input, 858 through other and-or forms that contain Q
within three cells, and 9 show no feedback, their enable having been
folded away. A further 88 registers without an enable feed Q back to D
(counters). For a multiplexer, the load fraction is the duty of the
select in its loading state. For the other forms it is the probability
that D differs from a held Q, worked out from the cell functions with
the leaf duties taken as independent. A register without an enable loads
in every cycle that its clock gate is open. Every load fraction is
bounded by its gate's open fraction, and is given per pixel clock cycle
(per ring clock cycle in ``u_ring_node``).

The 25 largest banks are listed below. The 370 banks without an enable
hold 3,480 registers and draw 9.38 mW, 71% of the register group.

.. table:: Largest register banks (load fraction of sustained cycles)

   ==================================== ===== ========== ====== ====== =====
   bank                                 flops enable     open   load   mW
   ==================================== ===== ========== ====== ====== =====
   u_spatial.product_mid                227   none       0.595  0.595  0.672
   u_spatial.centre_delay               168   none       0.595  0.595  0.460
   u_spatial.term_value                 154   none       0.595  0.595  0.450
   u_spatial.u_divide.digits            84    none       0.595  0.595  0.240
   u_spatial.window                     70    and-or     0.595  0.595  0.196
   u_spatial.u_divide.divisor3_stage    66    none       0.595  0.595  0.191
   u_spatial.lb_rdata                   56    none       0.595  0.595  0.115
   u_ring_node.pkt_body                 48    mux/and-or 1.000  0.010  0.033
   u_spatial.u_divide.divisor_stage     48    none       0.595  0.595  0.140
   u_spatial.product_pair               40    none       0.595  0.595  0.119
   u_defect.dl_counts                   32    mux/and-or 0.695  0.000  0.077
   u_defect.lb0_rdata                   32    none       0.695  0.695  0.079
   u_defect.tbl_rdata                   32    none       0.695  0.695  0.059
   u_regs.ack_rdata                     32    and-or     0.0005 0.0005 0.000
   u_regs.cfg_sp_weight                 32    mux        0.0005 0.000  0.000
   u_regs.cfg_tf_alpha                  32    and-or     0.0005 0.000  0.000
   u_regs.dl_tbl_wdata                  32    and-or     0.0005 0.000  0.000
   u_regs.sp_weight                     32    mux        0.0005 0.000  0.000
   u_regs.tf_alpha                      32    mux        0.0005 0.000  0.000
   u_ring_node.req_wdata                32    mux        1.000  0.001  0.022
   u_spatial.g_unit[0].u_weight.weights 32    mux        0.595  0.000  0.067
   u_temporal.alpha                     32    mux        0.473  0.000  0.052
   u_defect.lb1_rdata                   28    none       0.695  0.695  0.066
   u_histogram.dividend                 28    none       0.761  0.761  0.066
   u_histogram.u_divider.work[0]        28    none       0.761  0.761  0.065
   ==================================== ===== ========== ====== ====== =====

The 39 entries of ``u_temporal.u_fetch_fifo`` load in 1.1 to 1.3% of
cycles. Of ``u_temporal.u_store_fifo``, only ``entry[0]`` loads (42.6%)
and the other 38 entries never load in the window. Every bank of the
table in ``banks.csv`` also gives the changes of its busiest bit per
cycle, a lower bound of its load fraction.

4. Clock tree of pix_clk
========================

The tree of ``pix_clk`` holds 1,518 cells and draws 7.74 mW, the rest of
the clock group being the 61 cells of ``ring_clk`` (0.12 mW). The 39
buffers above the unit gates draw 0.38 mW. Below the gates, ``u_spatial``
has 643 tree cells (3.25 mW), ``u_temporal`` 297 (1.43 mW) and
``u_defect`` 253 (1.40 mW).

.. table:: pix_clk tree cells by master

   ======================= ===== ======== ========= ======= =====
   master                  count internal switching leakage mW
   ======================= ===== ======== ========= ======= =====
   sg13g2_buf_16           1     0.012    0.027     0.000   0.039
   sg13g2_buf_8            1,106 3.661    3.516     0.004   7.181
   sg13g2_buf_4            68    0.115    0.042     0.000   0.158
   sg13g2_slgcp_1          8     0.014    0.007     0.000   0.021
   dummy loads, buf_8      83    0.263    0.000     0.000   0.263
   dummy loads, others     252   0.085    0.000     0.000   0.085
   ======================= ===== ======== ========= ======= =====

The tree ends at 5,810 clock pins (5,799 registers and 11 SRAM clock
pins) from 878 drivers, 6.6 per driver on average and at most 8, the
design's fanout limit.

.. table:: Sinks per driving clock cell

   ===== ==== ==== ==== ==== ==== ==== ====
   1     2    3    4    5    6    7    8
   ===== ==== ==== ==== ==== ==== ==== ====
   34    31   35   44   75   70   74   515
   ===== ==== ==== ==== ==== ==== ==== ====

Counting every buffer and gate from the port, the sinks lie 6 to 17
cells deep: 2,318 at 11, 2,388 at 13, 836 at 14, 191 at 15, 41 at 17
and 36 elsewhere. One sink is over the 0.20 ns aim at the slow corner,
``u_spatial.g_outer_rows.u_lb4.u_macro/A_CLK`` at 0.233 ns. The worst
register clock pin is at 0.174 ns. The SRAM clock advance of the flow
report is 0.638 to 0.845 ns.

5. Expected savings
===================

Each saving is estimated from the measured power of the bank's own
cells. Gating a bank that is clocked in a fraction *g* of cycles and
loads in *f* removes the share 1 - *f*/*g* of its registers' clock pin
power (16.2 fJ per transition) and of their share of the leaf net's
switching power. The feedback multiplexers go with their whole power.
Against that, D now follows the data net (47 fJ per transition of the
multiplexer's data input) and each bank gate costs the mean internal and
leakage power of the eight unit gates (1.7 uW at the full clock) times
*g*. Leaf buffers that a smaller tree would drop are not counted.

.. table:: Expected savings at the slow corner (mW)

   ======================================================= ===== ===== ======= ======
   change                                                  banks flops bank mW saving
   ======================================================= ===== ===== ======= ======
   (a) one gate per entry, fetch and store FIFO            78    1,326 2.02    1.68
   (b) settings and tables: u_defect                       15    137   0.31    0.35
   (b) u_histogram                                         4     47    0.12    0.09
   (b) u_spatial weights and shift                         2     36    0.08    0.08
   (b) u_temporal alpha and shift                          2     36    0.06    0.07
   (b) u_regs                                              28    307   0.00    0.00
   (c) ring packet body and write data, temporal debt      3     100   0.09    0.10
   total                                                   132   1,989 2.68    2.36
   ======================================================= ===== ===== ======= ======

The fetch FIFO saves 0.84 mW and the store FIFO 0.83 mW. The settings in
``u_regs`` save nothing in the sustained window because their unit gate
is already closed in 99.95% of cycles. The three changes together come to
about 2.4 mW, under half of the 5.05 mW between 24.45 mW and the
19.4 mW target. The rest lies in the registers without an enable (9.38
mW, 6.2 mW of it in ``u_spatial``, clocked in 59.5% of cycles while the
temporal filter sees pixels in 47.3%) and in the leaf buffers of the
tree (7.18 mW in ``buf_8``), together with 0.35 mW of dummy loads.

Two further changes are planned for that remainder. The stages of the
spatial filter after the window (the weighting units, the product and
weight sums, the divide and the centre bypass, about 1,400 registers)
load on every edge of the unit's gated clock, open in 59.5% of cycles,
while a pixel that leaves the unit is in them in about 38.5% of cycles
(2,048 output pixels in each frame of about 5,300 cycles). A gate for
each stage, opened by the stage's own valid flag, is expected to save
about 0.9 mW of register and 0.45 mW of leaf clock power, and part of the
2.6 mW of combinational power that the unused slots now toggle. The leaf
buffers of the tree are ``buf_8`` for loads of at most eight clock pins
within 60 um. A smaller buffer where every sink keeps the 0.20 ns aim,
and a tree without dummy loads, are expected to save 1 to 2 mW of the
7.87 mW, judged after each trim against the sink slew aim and the SRAM
clock advance.

6. Not run and caveats
======================

The RTL simulation of the workload was not run, so every load fraction
comes from the gate-level SAIF. The load fraction of the 858 and-or
enable registers assumes independent leaves, which overstates it where
the leaves are correlated: ``u_defect.u_list.g_slot[0].above`` reads
0.228 against 0.0017 changes per cycle. A select that is active while
its unit gate is closed is cut at the gate's open fraction. The savings
are estimates on R2's tree and do not include its rebuild. The tables
(``instances.csv``, ``registers.csv``, ``clock_cells.csv``,
``clock_sinks.csv``, ``banks.csv``, ``units.csv``, ``savings.csv`` and
the rest) were written into the measurement's own folder and are not
part of the repository.

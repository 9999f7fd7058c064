.. ---------------------------------------------------------------------------
.. r3_release.rst    Release run R3 of release 1.2
.. ---------------------------------------------------------------------------

==============================================
R3: release run of release 1.2, clean checkout
==============================================

R3 is ``make signoff``, ``make release``, ``make views``,
``make views-check`` and ``make handoff`` in a fresh clone of commit
40ff5f9, with its build folder a link to an empty folder. Commit 40ff5f9
holds the sign-off record of the candidate build C2 (runs/c1_candidate.rst)
and the same RTL, flow and scripts as C2. The flow ran from synthesis to
GDS in 35 minutes on 8 threads, and its final report is the same as
C2's, figure for figure. The sign-off run with the own checks beside it took
36 minutes.

1. Verdicts
===========

The sign-off command passed every check of the block, DRC, LVS and the
power goals included::

   PASS  electrical   19 of 19 items passed, 181 s
   PASS  slack        39 of 39 items passed, 182 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  lvs          14 of 14 items passed, 942 s
   PASS  drc          3 of 3 items passed, 2074 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kuban_isp: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make release`` (the command with ``--release``) passed with the same
checks::

   PASS  drc          3 of 3 items passed, 1019 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kuban_isp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every one of the project's own checks passed, and ``make signoff`` ended
without an error.

.. table:: Own checks on R3

   ================================ ======== ==========================================
   check                            result   figure
   ================================ ======== ==========================================
   check_trunk                      PASS     4 trunk nets, 8 unit gates; 106 bank and
                                             stage gates, none on a trunk net; 0.40 um
                                             on Metal4 and Metal5
   check_trunk_fail                 PASS     fails on a copy with one bank gate on a
                                             trunk net, passes on the layout
   check_clock_slew                 PASS     0.258 ns worst at the slow corner, 9,459
                                             pins in each mode and corner
   check_tm2_spacing                PASS     no TopMetal2 line over 5 um wide
   check_size                       PASS     38,707 cells (band 37,926 to 39,474),
                                             44.99% at the start
   idle_power                       PASS     4.3% (0.768 of 17.92 mW)
   scan_shift                       PASS     8 chains, 5,949 registers
   reset_x                          PASS     no control output unknown after reset
   equiv_release                    PASS     temporal 29 s, defect 8 s, histogram 4 s,
                                             spatial 214 s
   equiv_release_fail               PASS     both wrong changes found (temporal 32 s,
                                             spatial 95 s)
   ================================ ======== ==========================================

2. Power
========

The sign-off command reads 23.51 mW at the slow corner over the sustained
frames, 5.71 mW of it in the SRAMs, so the standard cells draw 17.79 mW,
against 24.27 mW on R2 (-26.7%). Both goals hold: at most 19.4 mW in
standard cells and 25.1 mW in all. The idle run draws 0.768 mW in
standard cells, 4.3% of the sustained 17.92 mW that ``idle_power`` reads.
``scripts/power_split.tcl`` split the same power by group and unit, with
R3's workload activity. Its standard-cell total reads 17.92 mW against
the command's 17.79 mW, as on R2 (24.45 against 24.27 mW).

.. table:: Power by group, slow corner, sustained frames (mW)

   ================ ======= ======= =======
   group            R2      R3      change
   ================ ======= ======= =======
   clock network    7.87    4.23    -3.64
   registers        13.15   10.26   -2.89
   combinational    3.43    3.42    -0.01
   standard cells   24.45   17.92   -6.53
   SRAMs            5.71    5.71    +0.00
   ================ ======= ======= =======

.. table:: Power by unit, slow corner, sustained frames, R2 / R3 (mW)

   ================== ============== ============== ============== ==============
   unit               clock          register       comb.          total
   ================== ============== ============== ============== ==============
   ``u_spatial``      3.081 / 1.958  6.541 / 5.694  2.585 / 2.622  13.728 / 11.795
   ``u_temporal``     1.448 / 0.417  2.718 / 1.286  0.468 / 0.426  4.634 / 2.129 
   ``u_defect``       1.307 / 0.594  1.941 / 1.410  0.146 / 0.140  4.331 / 3.082 
   ``u_histogram``    0.789 / 0.505  1.151 / 1.073  0.045 / 0.041  4.755 / 4.390 
   ``u_regs``         0.002 / 0.001  0.014 / 0.014  0.040 / 0.042  0.056 / 0.057 
   ``u_ring_node``    0.090 / 0.096  0.102 / 0.102  0.000 / 0.000  0.192 / 0.198 
   ``u_tonemap``      0.218 / 0.177  0.280 / 0.281  0.066 / 0.069  0.858 / 0.821 
   ``u_palette``      0.128 / 0.080  0.192 / 0.187  0.003 / 0.005  0.506 / 0.456 
   ``u_sensor_if``    0.174 / 0.135  0.205 / 0.204  0.023 / 0.024  0.402 / 0.363 
   top level          0.001 / 0.001  0.008 / 0.008  0.053 / 0.052  0.062 / 0.062 
   clock tree, shared 0.630 / 0.268  0.000 / 0.000  0.000 / 0.000  0.630 / 0.268 
   ================== ============== ============== ============== ==============

Each change is given its expected saving from record PW1 and its measured
saving. The clock trim acts on every unit, so its share is estimated from
the units whose RTL did not change (``u_tonemap``, ``u_palette``,
``u_sensor_if``, ``u_regs`` and the shared tree), whose clock power fell by
42.6%. The same fraction of the changed units' R2 clock power is
counted as trim, and the rest of their clock drop as the trees that now run
only when their gate opens.

.. table:: Savings by change, slow corner (mW)

   ==================================================== =========== ========
   change                                               expected    measured
   ==================================================== =========== ========
   temporal: FIFO entry, settings and debt gates        1.75        1.89
   defect: list slot, pointer, address and count gates  0.35        0.69
   histogram: plateau gate                              0.09        0.03
   spatial: settings gate and 13 stage gates            1.4 to 1.6  0.62
   clock trim: dummy loads, last two levels sized       1 to 2      3.31
   other (ring clock, top level)                        none        -0.01
   standard cells in all                                4.6 to 5.8  6.53
   ==================================================== =========== ========

The stage gates of ``u_spatial`` saved less than expected. Their registers
lost the expected share of clock power, but the trees below the 13 stage
gates cost more than the single tree they replace, and the unit's
combinational power did not fall, because the window, which runs on every
unit edge, feeds the weighting units' subtractors ahead of the first gated
stage. The FIFO and defect list gates saved more than expected, because
their trees now run only in the cycles that write them. The clock trim
saved more than the estimate of PW1 and about as much as its trial on a
copy of R2's tree (7.85 to 4.71 mW).

3. Timing
=========

The sign-off command's worst slack in each mode and corner is given below
with R2's beside it.

.. table:: Worst slack, R3 and R2 (ns)

   ====== ====== ========= ========= ========= =========
   mode   corner setup R3  setup R2  hold R3   hold R2
   ====== ====== ========= ========= ========= =========
   func   slow   +0.994    +1.356    +0.270    +0.310   
   func   typ    +2.568    +3.014    +0.189    +0.211   
   func   fast   +3.347    +3.629    +0.096    +0.124   
   shift  slow   +5.278    +5.396    +0.270    +0.310   
   shift  typ    +7.248    +7.305    +0.189    +0.211   
   shift  fast   +8.286    +8.319    +0.096    +0.124   
   ====== ====== ========= ========= ========= =========

The worst setup path in function mode at the slow corner is now a port
path, from ``dma_wr_ready`` (5 ns input budget) through the store FIFO's
pop and refill logic to its head register. On R2 it was the weight table
select of the first weighting unit (+1.356 ns)::

     7.5827 ^ input external delay
     7.5912 ^ dma_wr_ready (in)
     8.8968 v u_temporal._4205_/Y (sg13g2_nand2_1)
    10.4668 ^ u_temporal.dma_wr_data[1]$_DFFE_PN0P_/D (sg13g2_sdfrbpq_1)
    0.9936   slack (MET)

The worst hold path at the fast corner runs from a centre copy of
``u_spatial`` (stage 1, behind ``u_centre_gate``) to the centre bypass of
stage 2 (behind ``u_difference_gate``), two stage gates whose trees the hold
repair balanced::

   Startpoint: u_spatial.g_centre[6].copy[0]$_DFF_P_
   Endpoint: u_spatial.centre_delay[14]$_DFF_P_
   0.0964   slack (MET)

4. Clock tree
=============

The tree has 8 unit gates on the trunk and 106 bank and stage gates below
them, placed at the mean of their registers (at most 13.3 um away). The
clock trim removed 645 dummy loads and sized 1,351 buffers of the last two
levels (1,160 now ``buf_2``, 160 ``buf_4``, 31 ``buf_8``); six buffers keep
the fanout of the spatial divide stages' first tree buffers within 8.

.. table:: Clock tree, R2 and R3

   ============================================ ============== ==============
   figure                                       R2             R3
   ============================================ ============== ==============
   pix_clk tree power (power_split)             7.74 mW        4.12 mW
   clock pins                                   9,136          9,459
   worst clock network pin, slow (own check)    0.384 ns       0.258 ns
   clock pin slew, typical (sign-off figure)    118.6 ps       120.2 ps
   SRAM clock advance, extracted                0.638-0.845 ns 0.658-0.935 ns
   bank registers to unit registers, mean       n/a            -0.112 to +0.105 ns
   hold buffers                                 467            1,059
   ============================================ ============== ==============

The SRAM clock pin of LB3 reads 0.238 ns at the slow corner, over the
0.20 ns sink aim, as LB4 did on R2 (0.233 ns). The trim does not touch the
SRAM branch buffers.

5. Antennas
===========

The strict copy of the kit's antenna deck (``signoff help closing``, section
ihp-sg13g2), which credits a diode only where it joins on the layer being
judged, was run outside the flow on the GDS of C2, which R3 repeats. R2 had
six gates over 200, two of them over 220, at the tonemap SRAM's address
inputs. The SRAM input buffers of ``flow/detail_route.tcl`` (11 on R3)
leave two gates at 205.6 and 205.4, inside the tonemap SRAM and LB1 near
their pin edges, and none over 220.

.. table:: Strict antenna probe, gates over a ratio of 200

   ============================ ============ ============
   figure                       R2           C2 (= R3)
   ============================ ============ ============
   gates over 200               6            2
   gates over 220               2            0
   highest ratio                251.1        205.6
   ============================ ============ ============

6. Failed or unchecked
======================

- The rtl check's note keeps 13 of its 19,740 compare points on random
  cycles (``u_temporal.out_data[1]`` to ``[13]``), for the reason given in
  doc/verification.rst section 10.
- The density rules of the DRC deck were not run.
- The wrong stage enable of ``spatial`` tried by hand was not found by the
  equivalence proof within its time-out (doc/verification.rst section 9).
- ``make views-check`` passed at every mode and corner (func slow 500 port
  figures with 34 explained, func fast 500 with 61, shift slow 498 with 33,
  shift fast 498 with 59, none beyond 2%).
- The equivalence proof ties ``scan_en`` to 0 and cuts the SRAMs; shift
  mode is covered by the scan shift check alone.

.. ---------------------------------------------------------------------------
.. t2_polarity_trial.rst    Second trial of the display polarity ECO
.. ---------------------------------------------------------------------------

===================================================================
T2: second trial of the display polarity ECO on release 1.2.2
===================================================================

T2 is the whole ECO stage of ``eco/polarity.mk`` (``make polarity-src
polarity-synth polarity-eco polarity-gds polarity-report``) run on a copy
of release run R5's final database, SPEFs and synthesized netlist, with
``FROZEN_COMMIT`` at its committed value cff71d2. ``make polarity-frozen``
found the frozen files equal to that commit. The stage ran on 6 threads,
pinned to six cores, beside another placement run on the machine, and took
22 minutes from the patched synthesis to the reports (T1: 38 minutes on 4
threads). The sign-off command then judged the database from the patched
copy with ``--only function,logic,timing,layout,project -j 6`` in 11
minutes. It passed 27 checks, frozen and the function group (design,
bench, coverage, mutants, gatesim) among them, and failed only the record
check (section 8). The three surviving mutants lie in ``u_spatial``,
``u_sensor_if`` and ``u_defect``, outside the patched logic. The decks ran
in a second sign-off run.

1. Start cells kept in place
============================

T1 failed the frozen placement on two start cells. The function repair
sized up the pixel reset driver ``u_pix_reset._1_`` (``mux2_1`` to
``mux2_2``) and ``u_sensor_if._421_`` (``inv_1`` to ``inv_2``), and the
legalization that follows treated every cell whose master had changed as a
new cell, so the detailed placement moved both by one row.

The first attempt held every start cell with dont_touch during the repairs,
so that they would buffer. The function repair then stopped, because
``repair_design`` buffers in front of groups of loads and one load of the
pixel reset net was a held start buffer::

   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'place8857/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net pix_rst_sync_n

The repairs now run as before, and ``keep_start_places`` settles every
resized start cell afterwards, in the function repair and again in the
post-route repair after the slew aim. A start cell keeps its larger master
only where the master lies inside its row and overlaps no other cell at the
same origin once the fill under it is removed. Any other start cell gets
its start master back and an ``sg13g2_buf_8`` beside it that drives all its
loads, so its own load is one buffer input. ``legalize`` no longer moves a
start cell. A start cell among the cells that it is given is cleared around
and stays locked, and a misfit would stop the step in ``check_placement``.

The following table gives the three start cells that the repairs resized on
T1 and T2.

.. table:: Resized start cells

   ===================== ========== =================== =========================================
   cell                  repair     T1                  T2
   ===================== ========== =================== =========================================
   ``u_pix_reset._1_``   function   ``mux2_2``, moved   ``mux2_1`` kept, ``polarity_keep_111899``
   ``u_sensor_if._421_`` function   ``inv_2``, moved    ``inv_1`` kept, ``polarity_keep_211900``
   ``u_regs._1592_``     post-route ``nor2_2`` in place ``nor2_2`` in place, fits
   ===================== ========== =================== =========================================

2. Steps
========

The run times in the following table are those that make records for each
step's OpenROAD session. The extraction, GDS and report times are taken
from the files' times.

.. table:: Steps of the ECO stage, T1 and T2

   ========== ============================ ======== ======== ==============================================
   step       script                       T1 (s)   T2 (s)   result on T2
   ========== ============================ ======== ======== ==============================================
   synthesis  ``flow/synth.tcl``           38.0     27.8     patched RTL, frozen script
   cones      ``polarity_cones.tcl``       28.3     20.9     15 changed endpoints, 3 new registers, 56
                                                             cells copied, 32 cells removed
   place      ``polarity_place.tcl``       11.6     9.6      56 cells legalized, 724 fill cells cleared
   clock      ``polarity_clock.tcl``       171.8    134.3    3 registers clocked, 2 new leaf buffers
   scan       ``polarity_scan.tcl``        8.0      4.9      chain 2 from 829 to 831, chain 4 to 830
   repair     ``polarity_repair.tcl``      150.6    108.4    12 violators, 0 after; 5 buffers, 2 start
                                                             cells restored and buffered, 1 hold buffer
   shift      ``polarity_repair.tcl``      123.4    93.2     no violator, no cell added
   route      ``polarity_route.tcl``       514.3    274.9    143 nets routed afresh (139 changed, 4 trunk),
                                                             0 router violations
   postroute  ``extract.tcl``              27       21       routed wires of every corner
              ``polarity_postroute.tcl``   531.2    301.9    10 violators, 0 after; 7 buffers, 1 aim
                                                             buffer, 1 leaf delay buffer, 1 start cell
                                                             resized in place; 27 nets routed afresh
   antenna    ``polarity_antenna.tcl``     581.1    281.9    2 nets found, 5 diodes in 1 round, 0 left
   final      ``polarity_final.tcl``       6.4      4.4      fill of the new gaps, views
              ``extract.tcl``              24       21       SPEFs of every corner
   GDS        ``stream.py``                17       6        from the final DEF
   report     ``polarity_report.tcl``      64       38       function mode
              ``polarity_report.tcl``      36       20       shift mode
   ========== ============================ ======== ======== ==============================================

3. Changes against the start
============================

The sign-off command's frozen check passed all six items (pins, pin order,
outline, placement, clock tree and the except list), with these figures.

.. table:: Frozen figures, T1 and T2

   ================== ========== ========== ================
   figure             T1         T2         T2 own report
   ================== ========== ========== ================
   ``cells_added``    73         75         80
   ``cells_removed``  32         32         32
   ``cells_resized``  3          1          1
   ``cells_moved``    2          0          0
   ``nets_rerouted``  223        224        192
   ================== ========== ========== ================

As on T1, the command leaves the 5 antenna diodes out of the added cells
and counts the 32 removed nets as rerouted. The 75 added cells are the 56
copied cells (53 gates and 3 registers), 3 clock cells
(``clock_polarity_leaf_1_buffer``, ``clock_polarity_leaf_4_buffer``,
``clock_polarity_leaf_4_delay11910``) and 16 repair buffers: 5 in the
function repair (``max_cap``, ``load_slew``, 3 ``wire``), the 2
``polarity_keep`` buffers, 1 hold buffer, and 7 ``wire`` buffers and 1 aim
buffer after extraction.

The rerouted nets were sorted by cause from the DEF files that the frozen
check wrote, with each net's shapes compared in the order written.

.. table:: Rerouted nets of T2 by cause

   ================================================ =======
   cause                                            nets
   ================================================ =======
   new nets of the copied cones                     53
   removed nets of the old cones                    32
   start nets whose pins changed (cone edges, the   73
   pixel reset net, two leaf nets feeding the new
   leaf buffers, three chain links into new flops)
   new nets of repair buffers                       16
   new register outputs, each a chain link          3
   new clock leaf nets                              3
   trunk nets with new shapes                       3
   neighbours, pins unchanged                       41
   total                                            224
   ================================================ =======

4. Clock arrivals of the new registers
======================================

The following table gives the flow report's arrivals on the extracted wires
at the slow corner. Each register lies within the 0.12 ns balance step of
its unit's mean.

.. table:: New registers against their unit's mean arrival, slow corner (ns)

   ========================================== ======= ======= ======= =========
   register                                   mean    clock   offset  T1 offset
   ========================================== ======= ======= ======= =========
   ``u_regs.polarity$_DFFE_PN0P_``            2.663   2.607   -0.056  -0.057
   ``u_regs.cfg_polarity$_DFFE_PN0P_``        2.663   2.607   -0.056  -0.056
   ``u_tonemap.frame_polarity$_DFFE_PN0P_``   2.668   2.615   -0.053  -0.053
   ========================================== ======= ======= ======= =========

5. Timing and power
===================

The following table gives the sign-off command's worst slack on T2 beside
T1 and R5, and the flow report's on T2 (the flow times no typical corner).

.. table:: Worst slack (ns)

   ====== ====== ========= ========= ========= ========= ========= ========= ========= =========
   mode   corner setup     hold      setup     hold      setup     hold      setup     hold
                 flow T2   flow T2   T2        T2        T1        T1        R5        R5
   ====== ====== ========= ========= ========= ========= ========= ========= ========= =========
   func   slow   +0.767    +0.234    +0.930    +0.283    +0.930    +0.283    +0.930    +0.283
   func   typ    n/a       n/a       +2.532    +0.198    +2.532    +0.198    +2.532    +0.198
   func   fast   +3.157    +0.067    +3.326    +0.103    +3.326    +0.103    +3.326    +0.103
   shift  slow   +5.313    +0.234    +5.392    +0.283    +5.252    +0.283    +5.273    +0.283
   shift  typ    n/a       n/a       +7.297    +0.198    +7.220    +0.198    +7.243    +0.198
   shift  fast   +8.169    +0.067    +8.299    +0.103    +8.256    +0.103    +8.282    +0.103
   ====== ====== ========= ========= ========= ========= ========= ========= ========= =========

The worst shift-mode path is still the recovery path from ``pix_rst_n``
under its 10 ns maximum delay. It now runs through the start reset driver
(``mux2_1``), ``polarity_keep_111899`` and ``load_slew11896``, and arrives
at 4.291 ns against 4.431 ns on T1, so the slack at the slow corner is
0.140 ns better.

The command reads 23.56 mW at the slow corner over the sustained frames,
17.85 mW of it in the standard cells and 5.71 mW in the SRAMs, and a
static drop of 0.058%. Both power goals of release 1.2 passed (23.56 mW
against 25.1, 17.85 mW against 19.4).

6. Own checks
=============

The trunk, clock slew and scan shift checks ran by their rules in
``eco/polarity.mk``. The idle power, size, TopMetal2 and reset checks have
no ECO rule and ran by hand, each frozen script pointed at the ECO's files.

.. table:: Own checks on T2

   ================== ================================= ==========================================
   check              how                               result
   ================== ================================= ==========================================
   trunk              ``make polarity-check-trunk``     TRUNK PASS, 4 nets, 0 bank gates on trunk
   clock slew         ``make polarity-check-slew``      CLOCK_SLEW PASS, worst 0.283 ns, slow
   scan shift         ``make polarity-scan-shift``      SCAN_SHIFT PASS, 8 chains, chain 2 at 831,
                                                        chain 4 at 830, 5952 registers chained
   TopMetal2 spacing  ``check_tm2_spacing.py``, ECO GDS TM2_SPACING PASS, 0 violations
   size               ``check_size.tcl``, ECO database  SIZE FAIL (see section 8)
   idle power         ``idle_power.tcl``, ECO netlist,  IDLE_POWER PASS, 4.3% (R5: 4.3%)
                      run from the patched copy
   reset              ``reset_x.sh``, patched synthesis RESET_X PASS, 402 checks
   ================== ================================= ==========================================

The idle power check ran the patched testbench's sustained and idle runs
on the ECO's final netlist. The standard cells draw 17.97 mW over the
sustained frames and 0.770 mW while idle at the slow corner, against
17.96 and 0.769 mW on R5.

7. Goals of the ECO
===================

Each goal is the patch's synthesis count plus the allowances that T2
measured, as the following table gives them. The bounds are proposed and
not yet bound in the configuration. The copied cones and removed gates are
the same on both trials. The repair buffers rose from 14 to 16 because the
two start cells that T1 moved are now buffered in place.

.. table:: Goals derived from T2

   ================== =============================================================== ======= =======
   goal               derivation                                                      T2      max
   ================== =============================================================== ======= =======
   ``cells_added``    56 copied cells (53 gates, 3 registers), 3 clock cells,         75      75
                      16 repair buffers (8 in the function repair, 8 after
                      extraction); diodes are not counted by the command
   ``cells_removed``  25 gates of the old cones, 7 start buffers inside them          32      32
   ``nets_rerouted``  53 new and 32 removed cone nets, 70 start nets whose pins       224     227
                      changed, 16 repair nets, 3 leaf nets, 4 trunk nets, 6 chain
                      links (3 new register outputs, 3 start nets into them),
                      43 neighbours (the larger of T1's 43 and T2's 41)
   ================== =============================================================== ======= =======

The four trunk nets are counted, although ``pix_clk`` kept its shapes on
both trials, because their shapes are not held. T2 reads 75, 32 and 224
against these bounds, and T1 73, 32 and 223.

8. Failed or unchecked
======================

- The sign-off run ended in SIGNOFF FAIL on the record check alone, because
  ``runs/signoff.csv`` has no row for ``kuban_isp_polarity``. The lock
  check found no ``../shared/lock`` from the patched copy and was N/A.
  Levels and faults were N/A, rebuilt had no view listed.
- The size check fails on the ECO's database. The placed count (38,816)
  and the starting utilization (44.99%) lie within its limits, but the
  script sorts each placed cell by its name in the synthesized netlist.
  Against the patched synthesis 260 placed cells fit no kind, because the
  start cells keep the names of R5's synthesis and the patched synthesis
  names some gates differently (the first listed lie in ``u_defect``,
  ``u_regs`` and ``u_spatial``). Against R5's synthesis 59 fit no kind,
  the copied gates and the ``polarity_keep`` and ``polarity_margin``
  buffers among them. The check needs the ECO's names before it can judge
  an ECO database.
- The decks ran in a second sign-off run (``--only decks -j 6``), started
  before the first had ended. LVS passed (14 of 14 items, 990 s, the SRAMs
  as the kit's black boxes). The DRC deck had not ended when
  this record was written, so T2 has no DRC verdict. Eight of its nine
  parts had ended, and their reports hold no item. The ninth
  (``extra0``) had run for 24 minutes, and on T1 it had not ended either.
- The allowances rest on two trials, on 4 and 6 threads. The neighbours
  and the diodes differed between them.

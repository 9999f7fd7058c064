.. ---------------------------------------------------------------------------
.. t1_polarity_trial.rst    Trial of the display polarity ECO
.. ---------------------------------------------------------------------------

==========================================================
T1: trial of the display polarity ECO on release 1.2.2
==========================================================

T1 is the ECO stage of ``eco/polarity.mk`` (``make polarity-eco
polarity-gds polarity-report``) run once on a copy of release run R5's
final database, SPEFs and synthesized netlist (commit f95c110, release
1.2.2). The ECO's netlist is ``eco/polarity_rtl.patch`` applied to a copy of
the frozen files and synthesized by the frozen synthesis script in 38 s.
The frozen files of the work tree matched f95c110, and the make rules were
given ``FROZEN_COMMIT=f95c110`` and the copy as ``POLARITY_START``,
``POLARITY_START_SPEF`` and ``POLARITY_START_SYNTH``. The stage ran on 4
threads, beside R5's sign-off DRC on the same machine, and took 38 minutes
from the first step to the reports. The sign-off command then judged the
ECO's database from the patched copy (``make polarity-src``) with ``--only
frozen,logic,timing,layout`` in 8 minutes on 4 cores. It passed 20 checks
and failed the frozen check on two moved start cells (section 7).

1. Parasitics of the changed nets
=================================

The repair steps time the unchanged nets on the start's extracted wires.
``read_start_parasitics`` estimated every net from placement and then read
each corner's start SPEF with the changed and removed nets taken out.
``read_spef`` replaces the corner's parasitics whole, the estimate
included, so every changed net was timed with no wire at all. On the scan
step's database the changed nets are 131, and 215 drivers were left
without parasitics, against 84 once the changed nets are estimated.

The estimate is now followed, after both SPEFs are read, by
``est::estimate_parasitic_net`` on each changed net, which writes the
placement estimate into the parasitics that the SPEF left. The full
estimate stays ahead of the SPEF, because it sets the placement estimate
for the nets that the repairs edit. The following table gives the wire
capacitance that the timer reads on the scan step's database, before and
after the fix.

.. table:: Wire capacitance on the scan step's database (pF)

   =============================== ========== ========== ========== ==========
   net                             before     before     after      after
                                   slow       fast       slow       fast
   =============================== ========== ========== ========== ==========
   ``u_tonemap.polarity_net_43``   0          0          0.0440     0.0440
   ``cfg_polarity``                0          0          0.1402     0.1402
   ``u_regs.polarity``             0          0          0.0400     0.0400
   ``clock_polarity_leaf_1``       0          0          0.0116     0.0116
   ``ack_error`` (unchanged)       0.0221     0.0174     0.0221     0.0174
   drivers without parasitics      215                   84
   =============================== ========== ========== ========== ==========

The flow's placement estimate has one wire RC for both corners, so a
changed net reads the same capacitance at slow and fast, while the
extracted nets keep their 1.12 and 0.88 scaling. The values hold through
``repair_design``. With the wires in place the function repair found 12
pins over the 1.0 ns slew limit on the changed nets: the ``out_luma`` cone
gates at up to 1.89 ns, and the pixel reset net at 1.16 ns once the three
new registers' ``RESET_B`` pins joined it. The estimated hold slack at the slow corner reads +0.234 ns, against
+0.066 ns with the changed nets unwired.

2. Steps
========

Each step writes its database and report under ``polarity/<step>`` of the
build folder. The run times in the following table are those that make
records for each step's OpenROAD session; the extraction ahead of the
post-route repair and after fill is given beside it.

.. table:: Steps of the ECO stage on T1

   ========== ============================ ========= ====================================================
   step       script                       time (s)  result
   ========== ============================ ========= ====================================================
   synthesis  ``flow/synth.tcl``           38.0      patched RTL, frozen script
   cones      ``polarity_cones.tcl``       28.3      15 changed endpoints, 3 new registers, 56 cells
                                                     copied, 32 start nets reused, 32 cells removed
   place      ``polarity_place.tcl``       11.6      56 cells legalized with start cells locked, 724
                                                     fill cells cleared, 1 load moved to a buffered copy
   clock      ``polarity_clock.tcl``       171.8     3 registers clocked, 2 new leaf buffers
   scan       ``polarity_scan.tcl``        8.0       chain 2 from 829 to 831, chain 4 from 829 to 830
   repair     ``polarity_repair.tcl``      150.6     12 violators on changed nets, 0 after; 5 buffers,
                                                     5 resized cells, 1 hold buffer
   shift      ``polarity_repair.tcl``      123.4     no violator, no cell added
   route      ``polarity_route.tcl``       514.3     145 nets routed afresh (141 changed, 4 trunk),
                                                     0 router violations, 0 nets without wires
   postroute  ``extract.tcl``              27        routed wires of every corner
              ``polarity_postroute.tcl``   531.2     10 violators on extracted wires, 0 after; 7
                                                     buffers, 1 resized cell, 1 buffer for the slew
                                                     aim, 1 leaf delay buffer; 27 nets routed afresh
   antenna    ``polarity_antenna.tcl``     581.1     3 nets found, 4 diodes in 1 round, 0 left,
                                                     0 router violations
   final      ``polarity_final.tcl``       6.4       fill of the new gaps, views
              ``extract.tcl``              24        SPEFs of every corner
   GDS        ``stream.py``                17        from the final DEF
   report     ``polarity_report.tcl``      64        function mode
              ``polarity_report.tcl``      36        shift mode
   ========== ============================ ========= ====================================================

3. Changes against the start
============================

The sign-off command's frozen check gives these figures for T1, beside
those of the stage's own report.

.. table:: Frozen figures of T1

   ================== ========== ============
   figure             sign-off   own report
   ================== ========== ============
   ``cells_added``    73         77
   ``cells_removed``  32         32
   ``cells_resized``  3          3
   ``cells_moved``    2          0
   ``nets_rerouted``  223        192
   ================== ========== ============

The command does not count antenna diodes as added cells: it read 64 on
the routed database before the antenna step and 73 at the end, where the
own report counts the 4 diodes too. The own report counts a resized cell
only as resized, the command also as moved. The command counts the 32
removed nets of the old cones as rerouted, and compares wire shapes
without their order, so ``clock_trunk``, routed afresh to the same shapes,
does not count (191 + 32 = 223).

The added cells are the 56 cells of the copied cones (53 gates and 3
registers, no tie cell), 3 clock cells, 14 repair buffers and 4 diodes, as
in the following table.

.. table:: Added cells of T1 by kind

   ========================================= ======= ==========================================
   kind                                      cells   step and names
   ========================================= ======= ==========================================
   copied gates                              53      cones (``u_regs.polarity_1`` to ``_29``,
                                                     ``u_tonemap.polarity_30`` to ``_53``)
   new registers                             3       cones (``sg13g2_sdfrbpq``)
   leaf buffers                              2       clock (``clock_polarity_leaf_1_buffer``,
                                                     ``clock_polarity_leaf_4_buffer``)
   leaf delay buffer                         1       postroute (``clock_polarity_leaf_4_delay11908``)
   slew and capacitance buffers              5       repair (``max_cap``, ``load_slew``, ``wire``)
   hold buffer                               1       repair (``hold11899``, on the scan link of
                                                     ``frame_polarity``)
   slew and capacitance buffers              7       postroute (``wire``)
   slew aim buffer                           1       postroute (``polarity_margin_111907``)
   antenna diodes                            4       antenna (``ANTENNA_77`` to ``_80``)
   ========================================= ======= ==========================================

The three resized start cells are ``u_pix_reset._1_`` (``mux2_1`` to
``mux2_2``, the pixel reset driver) and ``u_sensor_if._421_`` (``inv_1`` to
``inv_2``) in the function repair, and ``u_regs._1592_`` (``nor2_1`` to
``nor2_2``) in the post-route repair. The first two were legalized as new
cells and moved by one row (section 7). The removed cells are the 25 gates
of the old cones and 7 repair buffers of the start inside them.

The rerouted nets were sorted by cause from the DEF files that the
command wrote of the start and the ECO, with the shapes of each net
compared in any order.

.. table:: Rerouted nets of T1 by cause

   ================================================ =======
   cause                                            nets
   ================================================ =======
   new nets of the copied cones                     53
   removed nets of the old cones                    32
   start nets at the cones' edge, loads gained      66
   or lost (the pixel reset net among them)
   start nets feeding the new leaf buffers          2
   start nets split by repair buffers               3
   new nets of repair buffers                       13
   new clock leaf nets                              3
   scan chain links, 2 for each stitched register   6
   trunk nets with new shapes                       2
   neighbours, pins unchanged                       43
   total                                            223
   ================================================ =======

All four trunk nets were routed afresh. ``clock_trunk_east`` and
``clock_trunk_west`` came out with new shapes, ``clock_trunk`` and
``pix_clk`` with their old ones. The link into ``frame_polarity`` runs
through the hold buffer. The 43 neighbours are nets that the router
rewrote without being asked, two clock nets among them
(``clknet_leaf_23_u_regs.gated_clk``, ``u_tonemap_u_tt_a_clk``).

4. Clock arrivals of the new registers
======================================

Each new register is clocked within the 0.12 ns balance step of its unit's
mean. The following table gives the flow report's arrivals on the extracted
wires at the slow corner.

.. table:: New registers against their unit's mean arrival, slow corner (ns)

   ========================================== ============================ ======= ======= =======
   register                                   unit gate                    mean    clock   offset
   ========================================== ============================ ======= ======= =======
   ``u_regs.polarity$_DFFE_PN0P_``            ``u_regs.u_gate.u_cell``     2.664   2.607   -0.057
   ``u_regs.cfg_polarity$_DFFE_PN0P_``        ``u_regs.u_gate.u_cell``     2.664   2.608   -0.056
   ``u_tonemap.frame_polarity$_DFFE_PN0P_``   ``u_tonemap.u_gate.u_cell``  2.665   2.612   -0.053
   ========================================== ============================ ======= ======= =======

5. Timing and power
===================

The flow's report on the ECO's extracted wires gives the same worst slack
in function mode as R5's final report, because the worst paths lie outside
the changed cones. The sign-off command reads the same function-mode slack
as on R5, and shift-mode setup 21 to 26 ps lower. The following table gives
both readings (the flow times no typical corner). The worst shift-mode
path is the recovery path from ``pix_rst_n`` under its 10 ns maximum
delay, which now runs through the sized-up reset driver and the new
``load_slew11896`` buffer (+5.2518 ns at the slow corner).

.. table:: Worst slack of T1 (ns)

   ====== ====== ========== ========== ========== ========== ========== ==========
   mode   corner setup      hold       setup      hold       setup      hold
                 flow T1    flow T1    sign-off   sign-off   sign-off   sign-off
                                       T1         T1         R5         R5
   ====== ====== ========== ========== ========== ========== ========== ==========
   func   slow   +0.765     +0.234     +0.930     +0.283     +0.930     +0.283
   func   typ    n/a        n/a        +2.532     +0.198     +2.532     +0.198
   func   fast   +3.157     +0.067     +3.326     +0.103     +3.326     +0.103
   shift  slow   +5.232     +0.234     +5.252     +0.283     +5.273     +0.283
   shift  typ    n/a        n/a        +7.220     +0.198     +7.243     +0.198
   shift  fast   +8.167     +0.067     +8.256     +0.103     +8.282     +0.103
   ====== ====== ========== ========== ========== ========== ========== ==========

The command reads 23.56 mW at the slow corner over the sustained frames,
5.71 mW of it in the SRAMs and 17.85 mW in the standard cells (R5: 23.55,
5.71 and 17.84 mW), and a static drop of 0.058%. The goals check was not
run, so the power goals were computed but not judged.

6. Goals of the ECO
===================

Each goal is the patch's synthesis count plus the allowances that T1
measured, as the following table gives them. The synthesis count is what
the cones step copies from the patched netlist and removes from the start.
The allowances are T1's: 2 leaf buffers and 1 leaf delay buffer, 14 repair
buffers (6 in the function repair, 8 after extraction), 4 antenna diodes,
4 trunk nets, 2 chain links for each of the 3 stitched registers, and 43
neighbours rewritten by the router.

.. table:: Goals derived from T1

   ================== =============================================================== =======
   goal               derivation                                                      max
   ================== =============================================================== =======
   ``cells_added``    56 copied cells (53 gates, 3 registers), 3 clock buffers,       73
                      14 repair buffers; the 4 diodes are not counted by the command
   ``cells_removed``  25 gates of the old cones, 7 start buffers inside them          32
   ``nets_rerouted``  53 new and 32 removed cone nets, 71 start nets whose pins        225
                      changed, 13 repair nets, 3 leaf nets, 4 trunk nets, 6 chain
                      links, 43 neighbours
   ================== =============================================================== =======

T1 reads 73, 32 and 223 against these bounds. The two trunk nets that kept
their shapes on T1 are counted, because their shapes are not held.

7. Failed or unchecked
======================

The frozen check failed on one item::

   FAIL  frozen       5 of 6 items passed, 119 s
         fail placement: 2 changes: u_pix_reset._1_ (was 1467.36 665.28 R0,
         is 1471.68 669.06 MX), u_sensor_if._421_ (was 642.24 665.28 R0, is
         642.24 661.5 MX)
         note: placement: frozen.except allows 32 changes
         note: clock_tree: frozen.except allows 6 changes

The function repair sized up the pixel reset driver (``mux2_1`` to
``mux2_2``), whose net had gained the three ``RESET_B`` pins, and
``u_sensor_if._421_``. The repair step then legalizes every instance whose
master differs from the start, resized start cells too, and the detailed
placement moved both by one row because the larger masters did not fit in
place. ``u_regs._1592_``, sized up after extraction, fitted and stayed. The
stage must keep start cells where they are (a start cell sized up only
where it fits, or the net buffered instead). This is not fixed on T1.

Further items:

- The decks ran in a second sign-off run. LVS passed (14 of 14 items,
  1,572 s, the SRAMs as the kit's black boxes). The DRC deck had not ended
  when this record was written, so T1 has no DRC verdict.
- The checks of the function group (design, bench, coverage, mutants,
  gatesim) and lock, rebuilt, levels, goals, faults and record were not
  run, nor the own checks (trunk, clock slew, scan shift, reset, idle
  power, size, TopMetal2 spacing) on T1's database. The command's routing
  check passed, with the trunk nets held to the LEF's spacing, not to their
  rule's.
- Every hold repair ended with RSZ-0064 ("Unable to repair all hold checks
  within margin", 44 or 45 endpoints below the hold margin, one buffer
  inserted in all). The command reads +0.103 ns of hold slack in both
  modes.
- The leaf delay buffer's name carries a serial number that
  ``insert_buffer`` appends (``clock_polarity_leaf_4_delay11908``), so the
  ``[frozen]`` exceptions hold for T1's names only.
- The allowances rest on one trial on 4 threads. The router's neighbours,
  the diodes and the repair buffers can differ at another thread count.

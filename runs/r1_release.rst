.. ---------------------------------------------------------------------------
.. r1_release.rst    Release run R1 from a clean checkout
.. ---------------------------------------------------------------------------

==================================
R1: release run from a clean checkout
==================================

R1 is ``make signoff``, ``make release``, ``make handoff`` and
``make views-check`` in a fresh clone of commit 42d609a, with its build
folder a link to an empty folder. The flow ran from synthesis to GDS in
about 35 minutes on 8 threads, and the sign-off run took 37 minutes, most
of it in DRC. Two earlier clean builds were stopped (section 4), and a
later one is described in section 5.

1. Verdicts
===========

The sign-off command passed every check of the block, DRC and LVS
included::

   PASS  electrical   19 of 19 items passed, 104 s
   PASS  slack        39 of 39 items passed, 105 s
   PASS  lvs          14 of 14 items passed, 988 s
   PASS  drc          3 of 3 items passed, 2212 s
           note: density was not checked
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kuban_isp: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make release`` (the command with ``--release``) passed with the same
checks::

   PASS  drc          3 of 3 items passed, 1057 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kuban_isp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Of the project's own checks, six passed and one failed. ``make signoff``
therefore exits with an error.

.. table:: Own checks on R1

   ================================ ======== ==========================================
   check                            result   figure
   ================================ ======== ==========================================
   check_trunk                      FAIL     clock_trunk_west: 13.0 um on Metal2 and
                                             12.5 um on Metal3 (5 um of pin access
                                             allowed)
   check_clock_slew                 PASS     0.379 ns worst at the slow corner, 9,129
                                             pins in each mode and corner
   check_tm2_spacing                PASS     no TopMetal2 line over 5 um wide
   check_size                       PASS     40,287 cells (band 39,396 to 41,004),
                                             45.03% at the start
   idle_power                       PASS     3.2% (0.786 of 24.45 mW)
   scan_shift                       PASS     8 chains, 5,950 registers, 893 cycles
   reset_x                          PASS     no control output unknown after reset
   ================================ ======== ==========================================

The trunk failure is new in the clean build. The eco stage routes the
trunk nets afresh, and on R1 the router found an antenna violation on
``clock_trunk_west`` after that routing, so the antenna repair put five
diodes beside the trunk and the router reached them on Metal2 and Metal3.
On P6 the same stage gave the trunk no diode. A change that kept the long
trunk nets out of the eco routing was tried in a further clean build
(section 5) and was worse. The item stays open in ``signoff/pending``.

Correction, from a later reading of R1's databases: check_trunk already
fails on R1's detailed-route database, before the eco stage, with the same
6.7 um segment on Metal2. The five diodes on the net (``ANTENNA_97``,
``_99``, ``_100``, ``_101`` and ``_102``) come from the antenna repair at
global route, which put four of them in a column above and below the fixed
gate ``u_defect.u_gate.u_cell``, four to nine rows away, and one five rows
from ``u_regs.u_gate.u_cell``. The eco stage's rerouting of the trunk is
not the cause.
The fix is in runs/r2_release.rst.

2. Figures
==========

.. table:: R1 figures from the sign-off command

   ================================== ===========================================
   figure                             value
   ================================== ===========================================
   setup slack, func, slow/typ/fast   +1.431 / +3.026 / +3.634 ns
   setup slack, shift, slow/typ/fast  +5.464 / +7.342 / +8.339 ns
   hold slack, func, slow/typ/fast    +0.276 / +0.189 / +0.116 ns
   hold slack, shift, slow/typ/fast   +0.276 / +0.189 / +0.116 ns
   worst slew against its own limit   SRAM ``A_DIN[15]`` of LB1, 0.566 of 0.595 ns
   data pins over 1.0 ns              0 at every corner
   clock pin slew, typical            127.8 ps (limit 150 ps)
   clock latency, pix_clk slow        2.327 ns mean at the registers
   power, sustained frames, slow      29.98 mW (5.71 mW in the SRAMs)
   static drop                        VDD 0.071% (0.77 mV), VSS 0.072% (0.78 mV)
   placed cells                       40,287
   cell area                          748,567 um2
   wire length, vias                  2,399,387 um, 297,773
   DRC, router, antennas              0, 0, 0
   ================================== ===========================================

The flow's own extracted figures on R1 were +1.177 ns setup at the slow
corner and +0.078 ns hold at the fast corner. The flow reads the kit's
Liberty revision 0.1.4 and the command the platform's revision 0.1.3, as
runs/p6_closure.rst describes. The eco stage saw nine slew violations and
-0.040 ns of hold on the routed wires, sized up one buffer at an SRAM data
pin, added 74 cells and rerouted 309 nets with no router violation. The
SRAM clock advance on the extracted tree is 0.640 to 0.827 ns. The global
route had no overflow (``runs/congestion.png``).

3. Hand-off views
=================

``make views`` wrote the hand-off views into ``build/kuban_isp/views/``,
and ``MANIFEST.sha256`` lists them with their checksums: ``kuban_isp.gds``,
``kuban_isp.v``, ``kuban_isp_pg.v``, ``kuban_isp.lef``,
``kuban_isp_pins.txt``, ``kuban_isp_func.sdc``, ``kuban_isp_shift.sdc``,
``kuban_isp_slow.lib``, ``kuban_isp_slow_min.lib``, ``kuban_isp_fast.lib``,
``kuban_isp_fast_min.lib`` and the SPEF of the slow, typical and fast
corners. ``make handoff`` put both sign-off reports, the final flow report
and the logs of the seven own checks into ``views/reports/`` with a
manifest of their own.

``make views-check`` loaded the LEF and Liberty with the kit's views and
timed the block as a black box against the flat block of R1, in each mode
at each corner. Every figure lies within 2% or 5 ps of the flat figure, or
differs by the measured lag of the pin wires that the views lump into one
capacitance (the ring inputs, up to 16.7 ps).

.. table:: Port timing of the views against the flat block, R1

   ============== ========= =========== ================ ===========
   mode, corner   figures   explained   largest other    result
   ============== ========= =========== ================ ===========
   func, slow     500       22          1.99%            pass
   func, fast     500       43          2.00%            pass
   shift, slow    498       21          1.99%            pass
   shift, fast    498       42          2.00%            pass
   ============== ========= =========== ================ ===========

A sample of the slow-corner table::

   port             kind   edge  clock      black box       flat   diff %
   dma_rd_data[0]   setup  rise  pix_clk      -0.5681    -0.5621    -1.06  ok
   ring_in_data[0]  setup  rise  ring_clk     -0.0391    -0.0527    25.81  explained
                    pin wires lumped in the view, +13.9 ps expected

4. Stopped clean builds
=======================

The first clean build, on commit e79386e, was stopped at global routing
when CI found the scan hop buffers without supply connections in the
stitched database (fixed in 013613e). The second, on 013613e, ran to the
sign-off command and was stopped there. Its synthesised netlist differed
from the trial build's, because five syntheses of one tree gave four
orderings of the connections after ABC and the numbering of private names
followed them. Its eco stage also left ``u_palette.u_pal.u_macro/A_DIN[17]``
at 0.63 ns against the macro's 0.60 ns, driven by a ``buf_2`` over 250 um
of wire that repair_design did not resize. Commit 42d609a sorts the design
before the numbering (five runs then gave one netlist) and sizes such
drivers up to ``buf_8`` in the eco stage.

5. The build after R1
=====================

Commit b7486b8 rerouted only ``pix_clk`` in the eco stage and left the
other trunk nets to the router. Its clean build repeated R1 figure for
figure up to the eco stage's repair, and then the router rewrote ``clock_trunk_west`` with 367 um of
Metal3 and left two clock gates without a connection, which check_trunk and
check_clock_slew both failed. It was stopped before sign-off, and commit
57b07d0 restores the flow of R1.

6. Not run or left out
======================

DRC density rules were not run. The data slew margin of 20% that the
specification sets for the repair was not measured on every pin after the
final routing, only the limits. The integration notes give layout P6's
figures, which R1 repeats within the record's 2% (static drop 0.071% and
0.072% here against 0.068% and 0.069% on P6).

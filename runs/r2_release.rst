.. ---------------------------------------------------------------------------
.. r2_release.rst    Release run R2 from a clean checkout
.. ---------------------------------------------------------------------------

=====================================
R2: release run from a clean checkout
=====================================

R2 is ``make signoff``, ``make release``, ``make handoff`` and
``make views-check`` in a fresh clone of commit 2e76f46, with its build
folder a link to an empty folder. The flow ran from synthesis to GDS in
about 27 minutes on 8 threads, the sign-off run with the own checks beside
it took 30 minutes and the release run 12. A trial build of the same flow
on R1's placed database (section 5) gave the same DEF, figure for figure.

1. Verdicts
===========

The sign-off command passed every check of the block, DRC and LVS
included::

   PASS  electrical   19 of 19 items passed, 150 s
   PASS  slack        39 of 39 items passed, 151 s
   PASS  lvs          14 of 14 items passed, 760 s
   PASS  drc          3 of 3 items passed, 1746 s
           note: density was not checked
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kuban_isp: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make release`` (the command with ``--release``) passed with the same
checks::

   PASS  drc          3 of 3 items passed, 699 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS kuban_isp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every one of the project's own checks passed, and ``make signoff`` ended
without an error.

.. table:: Own checks on R2

   ================================ ======== ==========================================
   check                            result   figure
   ================================ ======== ==========================================
   check_trunk                      PASS     4 trunk nets, 8 gates; 0.40 um on Metal4
                                             and Metal5; longest segment below Metal4
                                             under 5 um
   check_clock_slew                 PASS     0.384 ns worst at the slow corner, 9,136
                                             pins in each mode and corner
   check_tm2_spacing                PASS     no TopMetal2 line over 5 um wide
   check_size                       PASS     40,253 cells (band 39,396 to 41,004),
                                             45.03% at the start
   idle_power                       PASS     3.2% (0.787 of 24.45 mW)
   scan_shift                       PASS     8 chains, 5,950 registers
   reset_x                          PASS     no control output unknown after reset
   ================================ ======== ==========================================

check_trunk on R2's final database::

   net                 gates  Metal4 / Metal5 (um, width um)            below Metal4 (um)
   clock_trunk             8  Metal4 696.0, 0.40 / Metal5 1145.0, 0.40  Metal2 12.0 / Metal3 5.8
   clock_trunk_east        3  Metal4 410.8, 0.40 / Metal5 563.3, 0.40   Metal2 1.4 / Metal3 9.6
   clock_trunk_west        5  Metal4 641.0, 0.40 / Metal5 919.6, 0.40   Metal2 4.6 / Metal3 14.9
   pix_clk                 8  Metal4 28.1, 0.40 / Metal5 10.6, 0.40     Metal3 1.9
   TRUNK PASS

The lengths below Metal4 are sums over all the net's pin and diode
accesses; the check bounds each single segment at 5 um.

2. The trunk fix
================

``check_trunk`` failed on R1 with a 6.7 um Metal2 segment on
``clock_trunk_west``. R1's databases show it already after detailed
routing: the antenna repair at global route had put five diodes on the net
wherever the fixed clock gates left room, four of them four to nine rows
from ``u_defect.u_gate.u_cell``. Each trunk net carries over 1,500 um of
Metal4 and Metal5 to gate inputs of 0.40 um2, over the cumulative ratio of
200, so the diodes are needed; their place was the fault. Two earlier
attempts changed the eco stage's routing of the trunk (R1 and commit
b7486b8) and did not reach that cause.

Commit 086f4e8 gives every load pin of a trunk net one sg13g2_antennanp in
the clock tree stage, abutting the side of its cell nearest the pin: the
load is legalized once more with room for the diode, and both are fixed.
Twelve diodes serve the root buffer, the two branch buffers, one balance
buffer on the trunk and the eight clock gates. One diode of 2.0 um2 raises
a net's limit to about 40,000, and the antenna repair at global route then
put no diode on a trunk net.

.. table:: Trunk before and after

   ================================== ==================== ====================
   figure                             R1                   R2
   ================================== ==================== ====================
   diodes on trunk nets               5, by the repair     12, beside each load
   longest segment below Metal4       6.7 um (Metal2)      under 5 um
   check_trunk after detailed route   FAIL                 PASS
   check_trunk on the final database  FAIL                 PASS
   ================================== ==================== ====================

3. Slew aim
===========

The specification (section 9) has the last repairs aim at 0.8 ns on data
nets, 20% below the limit. R1's final wires had eight pins over 0.8 ns,
the worst an ``sg13g2_xnor2_1`` in ``u_spatial`` driving 210 um of wire at
0.97 ns, which repair_design had counted but not buffered. Commit 2e76f46
has the eco stage list the nets over the aim after repair_design, size up
a ``buf_1`` to ``buf_4`` that drives one, and put a ``buf_4`` beside any
other driver, and the final report counts the pins over 0.8 ns or their
own lower limit. On R2 the eco stage found one net over the aim, sized up
its buffer, and the final report counts no pin over.

4. Figures
==========

.. table:: R2 figures from the sign-off command

   ================================== ===========================================
   figure                             value
   ================================== ===========================================
   setup slack, func, slow/typ/fast   +1.356 / +3.014 / +3.629 ns
   setup slack, shift, slow/typ/fast  +5.396 / +7.305 / +8.319 ns
   hold slack, func, slow/typ/fast    +0.310 / +0.211 / +0.124 ns
   hold slack, shift, slow/typ/fast   +0.310 / +0.211 / +0.124 ns
   worst slew against its own limit   SRAM ``A_DIN[15]`` of LB1, 0.566 of 0.595 ns
   data pins over 1.0 ns              0 at every corner
   clock pin slew, typical            118.6 ps (limit 150 ps)
   clock latency, pix_clk slow        2.323 ns mean at the registers
   power, sustained frames, slow      29.98 mW (5.71 mW in the SRAMs)
   static drop                        VDD 0.071% (0.77 mV), VSS 0.072% (0.78 mV)
   placed cells                       40,253
   cell area                          747,921 um2
   wire length, vias                  2,398,651 um, 297,701
   DRC, router, antennas              0, 0, 0
   ================================== ===========================================

The shift setup figures include recovery to the reset pins, which binds
at the slow corner (+5.396 ns from ``pix_rst_n``); register-to-register
setup in shift mode is +5.702 ns there.

The flow's own extracted figures were +1.096 ns setup at the slow corner
and +0.075 ns hold at the fast corner; the flow reads the kit's Liberty
revision 0.1.4 and the command the platform's 0.1.3 (runs/p6_closure.rst).
The eco stage saw one slew violation and -0.032 ns of hold on the routed
wires, added 62 cells, resized 5 and rerouted 256 nets with no router
violation and one antenna round. The SRAM clock advance on the extracted
tree is 0.638 to 0.845 ns. The global route had no overflow
(``runs/congestion.png``).

The three worst setup paths in function mode at the slow corner start at
weight register 17 of the spatial filter's first weighting unit and end at
the multiplier's middle pipeline register, through fanout buffers, the
weight table select (``mux4``, ``mux2``) and the partial product adder, all
in ``u_spatial`` and all within one pipeline stage::

   weights[17] -> u_spatial.product_mid[120]   +1.356 ns
   weights[17] -> u_spatial.product_mid[53]    +1.369 ns
   weights[17] -> u_spatial.product_mid[77]    +1.438 ns

     2.5525 ^ u_spatial.g_unit[0].u_weight.weights[17]$_DFFE_PN0P_/CLK (sg13g2_sdfrbpq_1)
     3.0441 ^ u_spatial.g_unit[0].u_weight.weights[17]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     5.1042 ^ u_spatial._25520_/X (sg13g2_mux4_1)
     5.4798 ^ u_spatial._25522_/X (sg13g2_mux2_1)
     6.4700 ^ place7445/X (sg13g2_buf_1)
    10.2017 ^ u_spatial.product_mid[120]$_DFF_P_/D (sg13g2_sdfrbpq_1)
    11.5579   data required time
     1.3563   slack (MET)

The worst hold path at the fast corner is a scan hop inside the
histogram's divider, from the tree of its clock gate, which has six
balance buffers ahead of it::

   Startpoint: u_histogram.u_divider.work[4][4]$_DFF_P_
   Endpoint: u_histogram.u_divider.work[2][1]$_DFF_P_
     0.8679 ^ u_histogram.u_divider.work[4][4]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     1.0056 v u_histogram.u_divider.work[4][4]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
     1.0061 v u_histogram.u_divider.work[2][1]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
     1.0186 ^ u_histogram.u_divider.work[2][1]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
     0.0500    1.0686   clock uncertainty
     0.1238   slack (MET)

5. Hand-off views and trial build
=================================

``make views`` wrote the hand-off views into ``build/kuban_isp/views/``
with ``MANIFEST.sha256``, and ``make handoff`` put both sign-off reports,
the final flow report and the logs of the seven own checks into
``views/reports/`` with a manifest of their own. ``make views-check``
timed the views as a black box against the flat block of R2.

.. table:: Port timing of the views against the flat block, R2

   ============== ========= =========== ================ ===========
   mode, corner   figures   explained   largest other    result
   ============== ========= =========== ================ ===========
   func, slow     500       24          1.94%            pass
   func, fast     500       82          2.00%            pass
   shift, slow    498       23          1.94%            pass
   shift, fast    498       82          2.00%            pass
   ============== ========= =========== ================ ===========

The trial build ran the clock tree stage and all later stages of the
changed flow on R1's placed database, which a clean build repeats
exactly. Its DEF is the same file as R2's. A third change was tried on it
and dropped: an antenna repair margin of 30% at global route in place of
10%, which gave the same 103 violations, 69 jumpers and 82 diodes.

The figures of ``runs/signoff.csv``, against which the ``record`` check
holds later runs to 2%, were rewritten from R2: a further run of the
sign-off command with ``--record`` on R2's build gave SIGNOFF PASS with 29
checks (``record`` is not applicable while recording) and the same
figures.

6. Not run, left out, and a probe
=================================

DRC density rules were not run. The integration notes give layout P6's
figures, which R2 repeats within the record's 2%.

A stricter copy of the kit's antenna deck, which credits a diode only
where it joins the gate's net on the layer being judged, was run on R2's
GDS outside the flow (about ten minutes). It lists six gates over the
cumulative ratio of 200:

.. table:: Strict antenna deck on R2

   ======================================= ========= =========================
   gate                                    ratio     layer
   ======================================= ========= =========================
   inside ``u_tonemap.u_tt.u_macro``       250       Metal2
   inside ``u_tonemap.u_tt.u_macro``       231       Metal2
   inside ``u_tonemap.u_tt.u_macro``       215       Metal2
   inside ``u_tonemap.u_tt.u_macro``       201       Metal2
   inside ``u_defect.u_lb1.u_macro``       202       Metal2 and Metal3
   a scan register input in ``u_spatial``  200       Metal1 and Metal2
   ======================================= ========= =========================

The tonemap SRAM's gates lie 10 to 46 um above its pin edge, beside the
address pins, whose nets run 180 to 225 um on Metal2 from the pin edge.
OpenROAD's checker reads those pins from the SRAM's LEF antenna figures at
up to 189 of 200 (``A_ADDR[4]``), so its repair leaves them, and the
repair margin does not change what it detects. The sign-off command's
antenna check and the kit's deck pass; the two gates over 220 stay a
listed weakness.

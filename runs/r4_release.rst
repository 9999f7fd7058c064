.. ---------------------------------------------------------------------------
.. r4_release.rst    Release run R4 of release 1.2.1
.. ---------------------------------------------------------------------------

================================================
R4: release run of release 1.2.1, clean checkout
================================================

R4 is ``make signoff``, ``make release``, ``make views``,
``make views-check`` and ``make handoff`` in a fresh clone of commit
ef98bd4, with its build folder a link to an empty folder. Commit ef98bd4
differs from R3's commit 40ff5f9 in the flow alone: the fast corner's
parasitics are written at 0.88 of the extracted capacitance, as the
specification states and the sign-off command extracts, where the flow had
written 0.786 since layout P6 (design review R27). The RTL, constraints,
floorplan, pins and sign-off configuration, the record ``runs/signoff.csv``
of candidate C2 included, are those of R3. The flow ran from synthesis to
GDS in 26 minutes on 8 threads, and the sign-off run with the own checks
beside it took 32 minutes.

1. What changed against R3
==========================

Every stage up to detailed routing gave the same database as R3, bit for
bit (the detailed-route database compares equal). From the eco stage on
the fast corner is timed on the corrected wires.

.. table:: Fast-corner parasitics and what reads them, R3 and R4

   ============================================== ============ ============
   figure                                         R3           R4
   ============================================== ============ ============
   fast SPEF, capacitance against the extraction  0.7857       0.8800
   slow SPEF, capacitance against the extraction  1.1200       1.1200
   eco stage: fast hold endpoints found           180          183
   eco stage: hold buffers inserted               7            4
   hold delay cells in the final netlist          1,058        1,065
   antenna diodes in the final netlist            96           97
   cells as placed                                38,707       38,715
   flow report, fast hold WNS                     +0.060 ns    +0.058 ns
   flow report, fast setup WNS                    +3.180 ns    +3.132 ns
   clock network pin, fast (check_clock_slew)     0.114 ns     0.125 ns
   views: mean pix_clk arrival, fast              0.962 ns     0.991 ns
   views: mean ring_clk arrival, fast             0.370 ns     0.383 ns
   sign-off: mean pix_clk arrival, fast           0.992 ns     0.992 ns
   ============================================== ============ ============

The scale figures are those that ``flow/spef_scale.tcl`` prints: on R3's
files it was run once outside the flow, where it passed the slow file and
stopped on the fast one ("kuban_isp_fast.spef holds 0.7857 of the
extracted capacitance, not 0.8800"); in R4 it ran in both extractions of
the flow and passed. The hold delay and diode counts are read from the
final netlists.

How the fast corner's difference was traced on R3's layout, each corner in
a session of its own and the constraints of function mode read with the
sign-off helper (mean ``pix_clk`` arrival, fast corner):

.. table:: Mean pix_clk arrival at the fast corner on R3's layout (ns)

   ===================================== ====================== =========
   standard-cell Liberty                 parasitics             mean
   ===================================== ====================== =========
   kit, revision 0.1.4                   flow's fast SPEF       0.962
   flow platform's copy, revision 0.1.3  flow's fast SPEF       0.963
   flow platform's copy, revision 0.1.3  sign-off's fast SPEF   0.992
   kit, revision 0.1.4                   fast SPEF at 0.88      0.991
   ===================================== ====================== =========

The sign-off command writes one extraction for every corner and scales it
by the capacitance unit of each file's header (1.12 slow, 0.88 fast). At
the slow corner both scalings agree and the mean reads 2.4175 ns either
way.

2. Verdicts
===========

The sign-off command passed every check of the block, DRC, LVS, the power
goals and the record of C2 included::

   PASS  electrical   19 of 19 items passed, 91 s
   PASS  slack        39 of 39 items passed, 92 s
   PASS  power        4 of 4 items passed, 400 s
   PASS  ir           2 of 2 items passed, 519 s
   PASS  lvs          14 of 14 items passed, 734 s
   PASS  drc          3 of 3 items passed, 1789 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kuban_isp: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make release`` (the command with ``--release``) passed with the same
checks::

   PASS  drc          3 of 3 items passed, 830 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kuban_isp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every one of the project's own checks passed, and ``make signoff`` ended
without an error.

.. table:: Own checks on R4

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
   check_size                       PASS     38,715 cells (band 37,926 to 39,474),
                                             44.99% at the start
   idle_power                       PASS     4.3% (0.768 of 17.92 mW)
   scan_shift                       PASS     8 chains, 5,949 registers
   reset_x                          PASS     no control output unknown after reset
   equiv_release                    PASS     temporal 18 s, defect 5 s, histogram 2 s,
                                             spatial 167 s
   equiv_release_fail               PASS     both wrong changes found (temporal 28 s,
                                             spatial 88 s)
   ================================ ======== ==========================================

``make views-check`` passed at every mode and corner: function mode 500
port figures at each corner (33 explained at the slow corner, 60 at the
fast), shift mode 498 (32 and 58), none beyond 2%. The same black-box check
at the slow corner given the fast views, run by hand with
``flow/views_check.tcl`` and ``VIEW_LIB`` on a copy of the views' log
folder, failed on 498 of 500 figures in function mode and 496 of 498 in
shift mode, as it should.

3. Power, timing and clock tree
===============================

The sign-off command reads 23.51 mW at the slow corner over the sustained
frames, 5.71 mW of it in the SRAMs and 17.80 mW in the standard cells
(R3: 23.51, 5.71 and 17.79 mW). ``idle_power`` reads 17.92 mW of standard
cells sustained (10.26 registers, 3.43 combinational, 4.23 clock network)
and 0.768 mW idle, 4.3%. The static drop is 0.0736% on VDD and 0.0563% on
VSS.

.. table:: Worst slack, R4 and R3 (ns)

   ====== ====== ========= ========= ========= =========
   mode   corner setup R4  setup R3  hold R4   hold R3
   ====== ====== ========= ========= ========= =========
   func   slow   +0.993    +0.994    +0.257    +0.270
   func   typ    +2.568    +2.568    +0.184    +0.189
   func   fast   +3.347    +3.347    +0.095    +0.096
   shift  slow   +5.278    +5.278    +0.257    +0.270
   shift  typ    +7.248    +7.248    +0.184    +0.189
   shift  fast   +8.286    +8.286    +0.095    +0.096
   ====== ====== ========= ========= ========= =========

The worst setup path is R3's, from ``dma_wr_ready`` to
``u_temporal.dma_wr_data[1]`` (+0.9933 ns). The worst hold path at the fast
corner is R3's too, from ``u_spatial.g_centre[6].copy[0]`` to
``u_spatial.centre_delay[14]`` (+0.0948 ns). At the slow corner the worst
hold path is now the port path from ``sen_sof`` to
``u_sensor_if.cap_sof`` (+0.2566 ns).

The clock tree is R3's. The sign-off command reads a clock pin slew of
120.2 ps at the typical corner and a clock skew of 0.882 ns; the flow
report reads the SRAM clock advances at 0.658 to 0.935 ns.

4. Flow timing against the hand-off files
=========================================

The flow's final report reads +0.705 ns of setup slack at the slow corner
on the worst path, the hand-off constraints +0.831 ns (kit Liberty, one
corner loaded, run outside the flow) and the sign-off command +0.993 ns.
Of the 0.162 ns between the hand-off files and sign-off, 0.101 ns is in the
data path (the two Liberty revisions), 0.033 ns in the reference register's
arrival and 0.028 ns in the capture clock. The 0.126 ns between the flow
and the hand-off files is the reference register: the flow's stages read
the constraints before the extracted wires, so the sign-off helper chooses
the register nearest the mean clock arrival on unannotated timing
(``u_temporal.u_fetch_fifo.entry[295]``, 2.741 ns once the wires are read).
Read after the wires, the same helper chooses
``u_spatial.g_hold[1].hold[9]`` (2.615 ns), the register of the hand-off
file, and the flow's report then reads +0.831 ns. A trial of both orders on
R4's final database outside the flow showed this. The flow's port paths
are therefore timed from a register 0.126 ns late at the slow corner:
pessimistic for input setup, optimistic by as much for input hold and
output setup. This is listed as open in the README.

5. Failed or unchecked
======================

- The rtl check's note keeps 13 of its compare points on random cycles
  (6,072 of 6,085 registers' next states proved; ``u_temporal.out_data[1]``
  to ``[13]``), for the reason given in doc/verification.rst section 10.
- The density rules of the DRC deck were not run.
- The strict antenna probe (``signoff help closing``, section ihp-sg13g2)
  was run outside the flow on R4's GDS in 11 minutes. It gives the same
  findings as on C2, polygon for polygon: two gates at 205.6 and 205.4
  (cumulative Metal1 to Metal3), none over 220. The sign-off command's
  antenna check and the kit's deck pass.
- The flow's port reference register (section 4) is not corrected in this
  release.
- The equivalence proof ties ``scan_en`` to 0 and cuts the SRAMs; shift
  mode is covered by the scan shift check alone.

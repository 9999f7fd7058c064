.. ---------------------------------------------------------------------------
.. r6_release.rst    Candidate C4 and release run R6 of release 1.3
.. ---------------------------------------------------------------------------

==========================================================
R6: release run of release 1.3, clean checkout
==========================================================

Release 1.3 adds CTRL.POLARITY (display polarity) as an engineering change
on the routed database of release 1.2.2 (commit cff71d2). The frozen files
of that release are unchanged, and make rebuilds its database from them.
The RTL and test changes are patches in ``eco/`` that make applies to a
copy, and the ECO stage (``flow/polarity_*.tcl``) changes the rebuilt
database in place. Trial T2 (``runs/t2_polarity_trial.rst``) measured the
allowances from which the ECO's goals are bound. Candidate C4 is the ECO
stage run by the rules of commit b47ed8a on 8 threads on C3's database,
and its final DEF and netlist equal T2's byte for byte. Its whole sign-off
run with ``--record`` wrote the ECO's rows of ``runs/signoff.csv`` (SIGNOFF
PASS, 29 checks, DRC in 2,338 s), which commit b47ed8a holds.

R6 is ``make signoff``, ``make release``, ``make views``,
``make views-check`` and ``make handoff`` in a fresh clone of commit
b47ed8a, with its build folder a link to an empty folder. ``make signoff``
built release 1.2.2 from its RTL, then ran its sign-off and own checks
beside the ECO stage, the ECO's sign-off from the patched copy and the
ECO's own checks. It ended without an error after 108
minutes. The frozen flow took 39 minutes to GDS. The ECO stage then took
33 minutes from the patched synthesis to its reports beside the frozen
sign-off run (20 minutes in its steps' own sessions), and the two sign-off
runs with their own checks ran side by side (DRC 2,450 s on
the frozen design, 2,106 s on the ECO). Release 1.2.2's final database and
netlist in R6 equal R5's byte for byte, and the ECO's final DEF and
netlist equal C4's and T2's.

1. Verdicts
===========

The sign-off command passed both configurations whole, DRC, LVS, goals and
record included, each against its own rows of ``runs/signoff.csv``. The
frozen design, ``signoff/kuban_isp.toml``:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 154 s
   PASS  slack        39 of 39 items passed, 376 s
   PASS  power        4 of 4 items passed, 714 s
   PASS  mutants      2 of 2 items passed, 784 s
   PASS  lvs          14 of 14 items passed, 995 s
   PASS  drc          3 of 3 items passed, 2450 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kuban_isp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ECO, ``signoff/kuban_isp_polarity.toml`` from the patched copy, where
the lock check finds no locked files to compare and is not applicable (the
frozen run compares them):

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 196 s
   PASS  bench        16 of 16 items passed, 202 s
   PASS  slack        39 of 39 items passed, 269 s
   PASS  power        4 of 4 items passed, 694 s
   PASS  mutants      2 of 2 items passed, 907 s
   PASS  lvs          14 of 14 items passed, 1084 s
   PASS  drc          3 of 3 items passed, 2106 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kuban_isp_polarity: 30 passed; not applicable: lock, rebuilt, levels, faults

``make release`` ran the release bars of both configurations:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1152 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kuban_isp: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  frozen       6 of 6 items passed, 212 s
   PASS  drc          3 of 3 items passed, 1186 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kuban_isp_polarity: 30 passed; not applicable: lock, rebuilt, levels, faults

The five make targets took 128 minutes from the start of ``make signoff``
to the end of ``make handoff``. Every one of the project's own checks
passed on both databases, and ``make signoff`` ended without an error.

.. table:: Own checks on R6

   ============================ ================================= =================================
   check                        frozen design                     ECO
   ============================ ================================= =================================
   trunk                        PASS, 4 nets, 8 unit gates, 106   PASS, the same
                                bank and stage gates off the
                                trunk
   trunk failing trial          PASS (bank gate on a trunk found) not repeated on the ECO
   clock slew                   PASS, 0.282 ns, 9,463 pins        PASS, 0.283 ns, 9,472 pins
   TopMetal2 spacing            PASS                              PASS
   size                         PASS, 38,768 cells, 44.99%        PASS, 38,816 cells, 44.99%
   size failing trial           none                              PASS (cell of no kind found)
   idle power                   PASS, 4.3% (0.769 of 17.96 mW)    PASS, 4.3% (0.770 of 17.97 mW)
   scan shift                   PASS, 8 chains, 5,949 registers   PASS, 8 chains, 5,952 registers
   reset                        PASS                              PASS, 402 checks
   equivalence                  PASS against release 1.1          PASS against cff71d2 at POLARITY
                                (temporal 35 s, defect 10 s,      0 (regs 2 s, tonemap 2 s)
                                histogram 4 s, spatial 243 s)
   equivalence failing trial    PASS, both wrong changes found    PASS, both units fail on the
                                (33 s, 105 s)                     wrong patch (2 s, 3 s)
   frozen files                 not applicable                    PASS against cff71d2, and fails
                                                                  against 198028f
   ============================ ================================= =================================

``make views-check`` passed at every mode and corner on the ECO's views:
function mode 500 port figures at each corner (32 explained at the slow
corner, 57 at the fast), shift mode 498 (31 and 56), none beyond 2%.

2. Changes against the start
============================

The frozen check passed its six items: pins, pin order, outline,
placement and clock tree unchanged but for the named exceptions, and no
exception without a change. Its figures meet the goals bound from T2.

.. table:: Frozen figures against the goals

   ================== ======= ======= =================================================
   figure             R6      goal    allowance
   ================== ======= ======= =================================================
   ``cells_added``    75      75      56 copied cells, 3 clock leaf cells, 16 repair
                                      buffers (antenna diodes not counted)
   ``cells_removed``  32      32      25 gates of the old cones, 7 start buffers
   ``cells_resized``  1       none    ``u_regs._1592_`` resized in place (``nor2_2``)
   ``cells_moved``    0       none
   ``nets_rerouted``  224     227     doc/verification.rst section 11.5
   ================== ======= ======= =================================================

The ECO adds 48 placed cells to the start (38,768 to 38,816) and 5
antenna diodes. Cell area rises from 718,208 to 718,974 um2.

3. Timing and power
===================

The following table gives the sign-off command's worst slack of the ECO
and of the frozen design of the same run, per mode and corner. Setup
includes recovery, and hold includes removal.

.. table:: Worst slack, ECO and frozen design (ns)

   ====== ====== ========= ========= ========= =========
   mode   corner setup ECO setup     hold ECO  hold
                           frozen              frozen
   ====== ====== ========= ========= ========= =========
   func   slow   +0.930    +0.930    +0.283    +0.283
   func   typ    +2.532    +2.532    +0.198    +0.198
   func   fast   +3.326    +3.326    +0.103    +0.103
   shift  slow   +5.392    +5.273    +0.283    +0.283
   shift  typ    +7.297    +7.243    +0.198    +0.198
   shift  fast   +8.299    +8.282    +0.103    +0.103
   ====== ====== ========= ========= ========= =========

Function mode and hold are unchanged. The worst shift-mode path is the
recovery path from ``pix_rst_n`` under its 10 ns maximum delay, which now
runs through the start reset driver, ``polarity_keep_111899`` and a new
``load_slew`` buffer, 0.119 ns better at the slow corner. The new
``frame_polarity`` register is the worst removal endpoint at every corner,
on the pixel reset net (+0.868, +0.526 and +0.309 ns in function mode,
where the frozen design's worst was ``u_ring_node.ring_out_valid`` at
+1.338, +0.802 and +0.494 ns), above the worst hold slack.

The command reads 23.56 mW at the slow corner over the sustained frames,
17.85 mW of it in the standard cells and 5.71 mW in the SRAMs (frozen:
23.55, 17.84 and 5.71 mW). Both power goals of release 1.2 pass. The
static drop is 0.058% on VDD and 0.049% on VSS, as before. The worst clock
pin slew at the typical corner is 123.4 ps at ``u_tonemap.s3_valid``, the
frozen design's worst pin at 120.0 ps, within the 150 ps limit. That
register's leaf net and the buffers above it up to the unit gate are not
among the nets that the ECO changed. The trunk nets above them were routed
afresh and three of them have new shapes, and the cause of the 3.4 ps was
not traced further.

4. Clock arrivals of the new registers
======================================

The ECO's report gives the arrivals below on the extracted wires at the
slow corner. Each register lies within the 0.12 ns balance step of its
unit's mean.

.. table:: New registers against their unit's mean arrival, slow corner (ns)

   ========================================== ======= ======= =======
   register                                   mean    clock   offset
   ========================================== ======= ======= =======
   ``u_regs.polarity$_DFFE_PN0P_``            2.663   2.607   -0.056
   ``u_regs.cfg_polarity$_DFFE_PN0P_``        2.663   2.607   -0.056
   ``u_tonemap.frame_polarity$_DFFE_PN0P_``   2.668   2.615   -0.053
   ========================================== ======= ======= =======

5. Polarity tests and equivalence
=================================

The ECO's sign-off run ran the patched bench with its cases from the
patched copy: all sixteen bench items passed, coverage reached 99.3% of lines and
98.7% of branches, and the 24 gate-level runs passed on the ECO's netlist. The ``ring`` run holds the polarity parts of
doc/verification.rst section 11.1 (full-width toggling with every
``out_rgb`` and ``out_luma`` checked, the copy-cycle sweep, the write in
mid-frame, RUN falling while black-hot, each reset alone and the CTRL
read-back of 0x6), and case ``polarity`` runs five frames against the
model. The mutant draw on the patched RTL caught 28 of 30 and 19 of 20 in
control logic. The survivors are 0, 5 and 90, outside the patched logic, as
on the frozen design, and the one mutant of the new logic (13, the load
condition of ``frame_polarity`` inverted) was caught by the ``reset_ring``
run.

``make equiv-polarity`` proved ``polarity_regs`` and ``polarity_tonemap``
(2 s each) equal to those of commit cff71d2 with POLARITY
held at 0, and found ``rtl/kuban_isp.sv`` changed only in the wiring of
``cfg_polarity``. ``make equiv-polarity-fail`` applied
``eco/polarity_wrong.patch``, which inverts the luma and the shadow copy
at POLARITY 0, and both proofs failed, ``polarity_tonemap`` on
``out_luma`` and ``polarity_regs`` on ``cfg_polarity``.

6. Hand-off views
=================

``make views`` wrote the views from the ECO's database into
``build/kuban_isp/polarity/views/``. Its LEF abstract and pin map equal
release 1.2.2's byte for byte (R5). The clock means of ``pix_clk`` rise by
2 to 3 ps with the new leaf buffers, and the port figures of the timing
views move by 1 to 6 ps (doc/integration.rst section 13 against R5).

7. Failed or unchecked
======================

- The DRC density rules were not run at the block, as on R5.
- No make rule reports the ECO's SRAM clock pins. ``flow/report.tcl`` of
  the frozen flow, run by hand on a copy of R6's ECO files, reads the
  worst SRAM clock pin at 0.104 ns (LB3) and advances of 0.654 to
  0.955 ns, as on R5. The TT SRAM's clock net ``u_tonemap_u_tt_a_clk`` is
  among the neighbour nets that the router rewrote, with its pins
  unchanged (0.064 ns at its clock pin).
- The strict antenna probe (``signoff help closing``, section ihp-sg13g2)
  was run outside the flow on C4's GDS, whose database R6 reproduces. It
  finds the same ten items as on R5: one gate over the cumulative ratio of
  200 (208.6, inside LB3 near its pin edge), none over 220, and none on a
  net that the ECO changed.
- The rtl check's note keeps 13 of its compare points on random cycles,
  for the reason given in doc/verification.rst section 10.
- The trunk check's failing trial ran on the frozen database only.
- The ECO's own report counts a fanout of 10 on the trunk buffer
  ``clock_west`` against the limit of 8, because it counts the trunk's five
  antenna diodes as loads. The sign-off command counts diodes as
  capacitance and reads a fanout of 5.
- The allowances of the goals rest on trials T1 and T2 and candidate C4,
  of which C4 and T2 are the same layout.

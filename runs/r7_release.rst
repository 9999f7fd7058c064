.. ---------------------------------------------------------------------------
.. r7_release.rst    Release run R7 of release 2.0
.. ---------------------------------------------------------------------------

==========================================================
R7: release run of release 2.0, clean checkout
==========================================================

Release 2.0 is release 1.3's function with POLARITY in the mainline RTL,
implemented afresh and closed at 125 MHz, and signed off twice from one
database: as the 125 MHz grade (``signoff/kuban_isp_125.toml``) and as the
100 MHz grade (``signoff/kuban_isp.toml``). Trial H1
(``runs/h1_trial.rst``) found the binding paths at 8.0 ns, and candidate C6
(``runs/c6_candidate.rst``) recorded both grades in ``runs/signoff.csv``,
which commit a45ba7e holds.

R7 is ``make signoff``, ``make release``, ``make views``,
``make views-check`` and ``make handoff`` in a fresh clone of commit
a45ba7e, with its build folder a link to an empty folder, on 8 threads.
``make signoff`` built the block from synthesis to GDS in 51 minutes and
ended without an error after 93 minutes, with both sign-off runs and every
own check beside each other. R7's final database, DEF and netlist equal
C6's byte for byte. ``make views`` (3 minutes) and ``make views-check``
(2 minutes) ran beside ``make release`` (17 minutes).

1. Verdicts
===========

The sign-off command passed both configurations whole, DRC, LVS, goals and
record included, each against its own rows of ``runs/signoff.csv``.

.. code-block:: text

   kuban_isp_125                                   kuban_isp
   PASS  slack      39 of 39 items passed           PASS  slack      39 of 39 items passed
   PASS  power       4 of 4 items passed            PASS  power       4 of 4 items passed
   PASS  mutants     2 of 2 items passed            PASS  mutants     2 of 2 items passed
   PASS  lvs        14 of 14 items passed, 1344 s   PASS  lvs        14 of 14 items passed, 1336 s
   PASS  drc         3 of 3 items passed, 2726 s    PASS  drc         3 of 3 items passed, 2728 s
   PASS  goals       4 of 4 items passed            PASS  goals       4 of 4 items passed
   PASS  record     22 of 22 items passed           PASS  record     22 of 22 items passed
   SIGNOFF PASS kuban_isp_125: 30 passed           SIGNOFF PASS kuban_isp: 30 passed
   (not applicable: frozen, rebuilt, levels, faults, in both)

``make release`` ran the release bars of both configurations, which
passed with the same checks (DRC 999 s and 1,028 s, LVS 1,003 s and
1,013 s):

.. code-block:: text

   SIGNOFF PASS kuban_isp_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kuban_isp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The five make targets took 111 minutes from the start of ``make signoff``
to the end of ``make handoff``.

Every own check passed on the one database.

.. table:: Own checks on R7

   ===================== ======== =================================================
   check                 result   figure
   ===================== ======== =================================================
   check_trunk           PASS     4 trunk nets, 8 unit gates, 0.40 um on Metal4 and
                                  Metal5, 106 bank and stage gates, none on a trunk
   check_trunk_fail      PASS     fails on the copy with a bank gate on the trunk
   check_clock_slew      PASS     0.310 ns worst (slow), 9,497 pins a mode and corner
   check_tm2_spacing     PASS     no TopMetal2 line over 5 um wide
   check_size            PASS     39,034 cells (band 38,220 to 39,780), 44.99% at
                                  the start, 49.77% as placed
   idle_power            PASS     3.9% at 125 MHz, 4.2% at 100 MHz
   ecc_guard_fail        PASS     both wrong cases fail on their own guard, the
                                  real case passes (7,135 checks)
   scan_shift            PASS     8 chains, 5,952 registers
   reset_x               PASS     no control output unknown after reset
   equiv_release         PASS     kuban_isp, temporal (32 s), defect (6 s),
                                  histogram (3 s), spatial (180 s), tonemap, regs
                                  against release 1.3
   equiv_release_fail    PASS     temporal (59 s) and spatial (100 s) trials fail
   ===================== ======== =================================================

``make views-check`` passed all eight checks (two modes, two corners, two
grades), with 499 or 500 port figures each and none beyond 2%.

2. Slack
========

The worst slack of each mode and corner, in ns, from the sign-off
command. Hold is the same in both grades, because only the function
mode's period and the pix_clk port budgets differ.

.. table:: Worst setup and hold slack, R7 (ns)

   ======= ====== ======== ======== ======== ======== ======== ========
   grade   mode   setup    setup    setup    hold     hold     hold
                  slow     typ      fast     slow     typ      fast
   ======= ====== ======== ======== ======== ======== ======== ========
   125 MHz func   +0.221   +1.742   +2.469   +0.263   +0.191   +0.117
   125 MHz shift  +3.453   +5.310   +6.298   +0.263   +0.191   +0.117
   100 MHz func   +1.221   +2.742   +3.469   +0.263   +0.191   +0.117
   100 MHz shift  +5.453   +7.310   +8.298   +0.263   +0.191   +0.117
   ======= ====== ======== ======== ======== ======== ======== ========

The worst setup path of both grades is ``dma_wr_ready`` into
``u_temporal.dma_wr_data[12]``. Its budget moves by 1.0 ns between the
grades while the period moves by 2.0 ns, so the 100 MHz grade reads exactly
1.000 ns more. The flow reads this path at +0.012 ns (runs/c6_candidate.rst),
and the sign-off command at +0.221 ns.

3. Power
========

Power is read at the slow corner over the sustained frames of the workload
run, at the grade's clock (the 125 MHz run takes ``+period_ns=8``).

.. table:: Power against the goals of each grade, R7

   ========================= ============ ============ ============ ============
   figure                    125 MHz      goal         100 MHz      goal
   ========================= ============ ============ ============ ============
   standard cells            22.30 mW     24.25 mW     17.89 mW     19.4 mW
   in all                    29.44 mW     31.37 mW     23.61 mW     25.1 mW
   SRAMs                     7.14 mW      --           5.71 mW      --
   clock network             5.25 mW      --           4.23 mW      --
   idle / sustained          3.9%         15%          4.2%         15%
   ========================= ============ ============ ============ ============

4. SRAM clock advance
=====================

Every macro is inside its bounds on the extracted tree at the slow corner
(``flow/report.tcl``, which fails a macro below its least advance). The
table gives the advance on the macro's own read data registers against
its least, and on its unit's registers against its most.

.. table:: SRAM clock advance, R7 (ns)

   ============ ========== ======= ========= ======
   macro        capture    least   advance   most
   ============ ========== ======= ========= ======
   HIST (A, B)  1.480      1.20    1.048     1.10
   DL           1.047      1.00    1.062     1.60
   TONE         0.858      0.70    0.913     1.60
   PAL          0.678      0.55    0.663     1.60
   LB0, LB1     1.060      0.55    1.103     1.60
   LB2 to LB5   1.446      0.55    1.458     1.60
   ============ ========== ======= ========= ======

The line buffer rows give the lowest capture and advance of the group.
HIST's read data registers sit on their capture branch 0.43 ns after the
unit's mean. The spatial bank registers lie +0.014 ns from the unit's
others on the extracted tree, against +0.185 ns on R5.

5. Cells, outline and pins
==========================

R7 places 39,034 cells (720,253 um2) in a die of 2,325.12 by 1,568.70 um
(3,647,416 um2, under the goal of 3,703,000 um2), 44.99% utilized at the
start and 49.77% as placed. Release 1.3's die was 2,324.64 by 1,568.70 um,
because the 2.0 synthesis, with POLARITY in it, is 24 cells larger.

The LEF abstract of R7 was compared with that of R6 pin by pin. Both hold
the same 130 signal pins and two supply pins, in the same order, each on
the same edge and layer with the same shape. The west and south pins are
where they were, the north pins and the east edge are 0.48 um further
east, and the 44 supply shapes reach 0.48 um further east
(doc/integration.rst section 2).

6. Timing changes and their cost
================================

No RTL change was made for timing (runs/h1_trial.rst). Each flow change
and its cost on the layout against release 1.3 (R6, the ECO on 1.2.2's
layout) is listed below. Power is standard-cell power at 100 MHz, where
both releases are signed off.

.. table:: Timing changes of release 2.0 and their cells and power

   ================================================ ========================== ==================
   change                                           cells                      power
   ================================================ ========================== ==================
   repair at 8.0 ns (placement to eco stage)        +273 repair and port       part of +0.04 mW
                                                    buffers (5,044)
   SRAM least advance, capture branch, bank window  +13 clock cells (1,759),   clock network
   and balance offset                               11 of them the capture     +0.04 mW
                                                    branch                     (4.23 mW)
   hold repair on the new tree, eco hold cell       -109 hold buffers (1,022), in the above
                                                    one delay cell
   whole layout                                     39,034 against 38,816      17.89 against
                                                                               17.85 mW
   ================================================ ========================== ==================

The 2.0 layout uses 0.04 mW of the 1.56 mW of standard-cell headroom at
100 MHz, and leaves 1.95 mW of the 125 MHz goal unused.

7. What failed or went unchecked
================================

- Nothing failed on R7.
- The eco stage times the fast corner with the slow corner's aging derate,
  so its fast mean arrival is about 20 ps late; on C6 (R7's layout) this
  took one more port into the hold repair and missed none
  (runs/c6_candidate.rst section 4). It stays open.
- The DMA ready path reads +0.012 ns in the flow at 125 MHz. The store FIFO
  fix of runs/h1_trial.rst section 4 was not taken.
- The DRC density rules were not run at the block, and the stricter
  antenna deck was not run on the 2.0 GDS.
- The flow times with the kit's Liberty revision 0.1.4 and the sign-off
  command with 0.1.3, which the flow's slack and sign-off's differ by
  (doc/integration.rst).

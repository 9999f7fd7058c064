.. ---------------------------------------------------------------------------
.. release_notes.rst    KUBAN-ISP releases and their builds
.. ---------------------------------------------------------------------------

=========================
KUBAN-ISP release notes
=========================

1. Releases
===========

A release of ``kuban_isp`` is a commit whose message begins with "Release"
and the release number. Its release run builds a fresh clone of an earlier
commit into an empty build folder with ``make signoff``, runs the release
bars with ``make release`` and writes and checks the hand-off views. The
release commit adds the records of that run to the commit that was built:
the run record, the row of the run table, the layout and congestion
pictures, the README and the documents. The releases are listed in the
table below, newest first.

.. table:: Releases

   ======= ============== =========== ========== =========================
   release release commit release run run commit record
   ======= ============== =========== ========== =========================
   2.2     c71d4a1        R9          759ba7c    ``runs/r9_release.rst``
   2.1     03ddb3a        R8          21de33c    ``runs/r8_release.rst``
   2.0     c21b6a7        R7          a45ba7e    ``runs/r7_release.rst``
   1.3     2559bf4        R6          b47ed8a    ``runs/r6_release.rst``
   1.2.2   cff71d2        R5          f95c110    ``runs/r5_release.rst``
   1.2.1   198028f        R4          ef98bd4    ``runs/r4_release.rst``
   1.2     450b476        R3          40ff5f9    ``runs/r3_release.rst``
   1.1     ac27f41        R2          2e76f46    ``runs/r2_release.rst``
   1.0     9f3b828        R1          42d609a    ``runs/r1_release.rst``
   ======= ============== =========== ========== =========================

The main figures of the release runs are compared below. Each figure is the
sign-off command's at the slow corner (1.08 V, 125 C, 5% OCV, 4% aging
derate) unless the row names the fast corner or one of the project's own
checks. Power is read over the sustained frames of the workload run. R6's
figures are the ECO's, and its verdicts and own checks count both
configurations. R7's to R9's are those of the 125 MHz grade, and their
verdicts count both grades.

.. table:: Release runs compared

   ========================================= ========= ========= ========= ========== ========== ========== =========== ========== ==========
   figure                                    R1 (1.0)  R2 (1.1)  R3 (1.2)  R4 (1.2.1) R5 (1.2.2) R6 (1.3)   R7 (2.0)    R8 (2.1)   R9 (2.2)
   ========================================= ========= ========= ========= ========== ========== ========== =========== ========== ==========
   setup slack, function mode                +1.431 ns +1.356 ns +0.994 ns +0.993 ns  +0.930 ns  +0.930 ns  +0.221 ns   +0.277 ns  +0.247 ns
   setup slack, shift mode                   +5.464 ns +5.396 ns +5.278 ns +5.278 ns  +5.273 ns  +5.392 ns  +3.453 ns   +3.491 ns  +3.588 ns
   hold slack, fast corner                   +0.116 ns +0.124 ns +0.096 ns +0.095 ns  +0.103 ns  +0.103 ns  +0.117 ns   +0.120 ns  +0.123 ns
   power                                     29.98 mW  29.98 mW  23.51 mW  23.51 mW   23.55 mW   23.56 mW   29.44 mW    29.52 mW   29.40 mW
   standard-cell power                       not read  24.27 mW  17.79 mW  17.80 mW   17.84 mW   17.85 mW   22.30 mW    22.38 mW   22.26 mW
   idle power, standard cells (idle_power)   3.2%      3.2%      4.3%      4.3%       4.3%       4.3%       3.9%        4.0%       4.1%
   static drop, VDD                          0.071%    0.071%    0.074%    0.074%     0.058%     0.058%     0.064%      0.069%     0.063%
   static drop, VSS                          0.072%    0.072%    0.056%    0.056%     0.049%     0.049%     0.078%      0.066%     0.069%
   worst clock pin, slow (check_clock_slew)  0.379 ns  0.384 ns  0.258 ns  0.258 ns   0.282 ns   0.283 ns   0.310 ns    0.318 ns   0.322 ns
   cells as placed                           40,287    40,253    38,707    38,715     38,768     38,816     39,034      38,895     38,876
   sign-off command                          PASS      PASS      PASS      PASS       PASS       PASS, PASS PASS, PASS  PASS, PASS PASS, PASS
   own checks passed                         6 of 7    7 of 7    10 of 10  10 of 10   10 of 10   21 of 21   11 of 11    11 of 11   11 of 11
   ========================================= ========= ========= ========= ========== ========== ========== =========== ========== ==========

2. Release 2.2
==============

Release 2.2 sets ROW_EXTRA for every pixel that follows a long last row,
as specification section 3.1 requires, and otherwise keeps the function,
pin order and edges, macro places, clock structure and both grades'
limits of release 2.1, which is built from its release commit 03ddb3a. The
change adds a register, so the block was built afresh from synthesis in
candidate C8 (``runs/c8_candidate.rst``) and not changed on release 2.1's
database. R9 is built from commit 759ba7c, which holds C8's record in
``runs/signoff.csv``.

2.1 Sensor interface
--------------------

- ``long_row`` (``rtl/sensor_if.sv``) holds from the cycle after a W-th
  pixel without ``sen_eol`` through the row's later pixels, up to its
  ``sen_eol`` or first idle cycle, and masks ROW_EXTRA for those pixels
  alone. ``extra_check`` is cleared only by a frame start, an ignored frame
  start and RUN at 0, so a long last row no longer hides the pixels after
  it. ``long_row`` is a term of the unit's clock gate enable.
- The ``ring`` run of the testbench sends a 16 x 8 frame whose last row
  has 19 pixels, then 16 more pixels, and expects STATUS 0x0006. Release
  2.1 reads 0x0002 there.
- The specification, interface document and integration notes state the
  stall limit of both DMA streams as at most 32 cycles in any W + 32
  consecutive cycles, and close points that they left open: the fetch port
  while RUN is 0, the debt behind a held start word, the sensor
  interface's ROW_EXTRA and SOF_EARLY cases, the defect list's queue and
  counts, the histogram's clears and first-frame limit with F flush rows,
  the STATUS table, and register access and contents across RUN and
  resets.

2.2 Flow and checks
-------------------

- The global route stage runs its timing and electrical repair in one
  incremental routing pass (``global_route -start_incremental`` and
  ``-end_incremental``), because the OpenROAD on the build machine
  otherwise left ``check_antennas`` without global routes (ANT-0008).
- ``make equiv-release`` is based on release 2.1 (commit 03ddb3a). A unit
  line can leave outputs out of the comparison, and a unit can take input
  rules (``formal/sensor_if_inputs.txt``). ``sensor_if`` is proved at every
  output but ``evt_row_extra``, under the rule that RUN changes only with
  ``run_toggle``. ``make equiv-release-fail`` adds a trial that repeats
  LINE_LONG on every later pixel of a long row (doc/verification.rst
  section 9.2).
- The polarity ECO of release 1.3 (patches, stage scripts, size check and
  sign-off configuration) is kept in ``eco/release_1.3/``, outside the
  build and CI. It runs only from commit 2559bf4.

2.3 Verdicts and figures
------------------------

The verdicts of release run R9 on commit 759ba7c are given below.

.. table:: Verdicts of R9

   =================================== =====================================
   check                               verdict
   =================================== =====================================
   ``signoff/kuban_isp_125.toml``      SIGNOFF PASS, 30 checks
   ``signoff/kuban_isp.toml``          SIGNOFF PASS, 30 checks
   release bars of both grades         PASS
   own checks on the one database      11 of 11 passed
   ``make views-check``                8 of 8 passed
   =================================== =====================================

The sign-off command's figures of both grades are compared with those of
release 2.1 below. Slack is the worst of every mode and corner with the
sign-off derates.

.. table:: Figures of release 2.2 and release 2.1

   ========================================= ================ ================ ================
   figure                                    R9, 125 MHz      R9, 100 MHz      R8, 125 MHz
   ========================================= ================ ================ ================
   setup slack, function mode, slow          +0.247 ns        +2.176 ns        +0.277 ns
   setup slack, function mode, typical       +2.239 ns        +3.239 ns        +2.349 ns
   setup slack, function mode, fast          +2.779 ns        +3.779 ns        +2.843 ns
   setup slack, shift mode, slow             +3.588 ns        +5.588 ns        +3.491 ns
   hold slack, fast                          +0.123 ns        +0.123 ns        +0.120 ns
   ``dma_wr_ready`` class, flow, extracted   +1.190 ns        +2.190 ns        +1.211 ns
   standard-cell power (goal)                22.26 mW         17.86 mW         22.38 mW
                                             (24.25 mW)       (19.4 mW)        (24.25 mW)
   power (goal)                              29.40 mW         23.57 mW         29.52 mW
                                             (31.37 mW)       (25.1 mW)        (31.37 mW)
   idle power, standard cells (idle_power)   4.1%             4.4%             4.0%
   cells as placed                           38,876           38,876           38,895
   die area                                  3,648,922 um2    3,648,922 um2    3,648,922 um2
   ========================================= ================ ================ ================

The worst setup path at the slow corner is now the DL read in both grades.
The die and the 130 signal pins are those of release 2.1. The stricter
antenna deck finds two gates of the 2.2 GDS over a cumulative ratio of 200,
both inside SRAMs, and none over 220: 217.9 in LB3 and 201.5 in LB1
(``runs/r9_release.rst`` section 6). What remains open is listed in the
README.

3. Release 2.1
==============

Release 2.1 widens the margin of the store stream's ready path at 125 MHz
and closes the checks that release 2.0 left unrun. Its function, pin order
and edges, macro places, clock structure and both grades' limits are those
of release 2.0, which is built from its release commit c21b6a7. Trial H2
and candidate C7 (``runs/c7_candidate.rst``) preceded the release run. R8
is built from commit 21de33c, which holds C7's record in
``runs/signoff.csv``.

3.1 Store FIFO
--------------

Since release 1.2 the worst setup path of the block ran from
``dma_wr_ready`` through the store FIFO's pop decode into the port
register, and in release 2.0 it read +0.012 ns in the flow at 125 MHz and
moved by 0.376 ns between two candidates.

- Every register that a pop reaches (the head, ``dma_wr_valid``, the fill
  count and both indexes, 36 flops) takes one of two next states, both
  worked out from registers, and ``dma_wr_ready`` selects between them at
  the register inputs (``rtl/temporal_store_fifo.sv``,
  ``rtl/temporal_ready_select.sv``, specification section 3.4). The state
  for ready high pops only a valid head. The fetch FIFO keeps
  ``rtl/temporal_fifo.sv``.
- Synthesis maps the select module apart from its unit (``MAP_APART``) and
  flattens it afterwards, so that ABC cannot fold ready back into the
  decode and the final netlist keeps no hierarchy. ``make select-query``
  lists the 36 registers with the mux in front of each and the buffers
  between its select and the port, and fails otherwise.
- Hold repair is kept off the buffer tree of ``dma_wr_ready``
  (``HOLD_FREE_INPUTS``, specification section 9), because on H2 one delay
  cell on that tree, for two index bits, cost the head 0.93 ns.
- ``flow/path_classes.tcl`` reports the class by register group, and
  ``make classes STAGE=...`` runs it on a stage's database.

The class reads +1.211 ns on C7's extracted wires (target +0.40 ns). The
change adds no register. Its cells and power against release 2.0 are given
below, against the standard-cell headroom of 1.95 mW at 125 MHz and
1.51 mW at 100 MHz that release 2.0 left.

.. table:: Cost of the store FIFO change against release 2.0

   ============================================ ============ ================
   figure                                       R7 (2.0)     R8 (2.1)
   ============================================ ============ ================
   cells from synthesis, without the SRAMs      31,059       31,221
   cells as placed                              39,034       38,895
   hold buffers                                 1,022        839
   repair and port buffers                      5,044        4,933
   standard-cell power, 125 MHz                 22.30 mW     22.38 mW
   standard-cell power, 100 MHz                 17.89 mW     17.96 mW
   ============================================ ============ ================

The change takes 0.08 mW of the 1.95 mW of headroom at 125 MHz and
0.07 mW of the 1.51 mW at 100 MHz. Fewer hold and repair buffers than
release 2.0 placed offset the 162 cells that synthesis adds.

3.2 Checks
----------

- ``make equiv-release`` is based on release 2.0 (commit c21b6a7). It
  proves ``temporal``, the only changed unit, and keeps the units that 2.0
  changed. ``make equiv-release-fail`` adds a trial in which bit 0 of the
  store count takes the wrong state, beside the entry gate and spatial
  weight gate trials (doc/verification.rst section 9.1).
- The failing trial of the ecc guards uses case ``cut``, written at run
  time by ``tests/cases/ecc_guard/cut_case.py``, in place of ``size_min``,
  whose failure rested on the ring's speed against a 16 x 8 frame
  (doc/verification.rst section 8).
- The stricter antenna deck of the kit's notes was run on the 2.1 GDS. No
  gate is over 220, and two lie between 200 and 220 (section 3.3).

3.3 Verdicts and figures
------------------------

The verdicts of release run R8 on commit 21de33c are given below.

.. table:: Verdicts of R8

   =================================== =====================================
   check                               verdict
   =================================== =====================================
   ``signoff/kuban_isp_125.toml``      SIGNOFF PASS, 30 checks
   ``signoff/kuban_isp.toml``          SIGNOFF PASS, 30 checks
   release bars of both grades         PASS
   own checks on the one database      11 of 11 passed
   ``make views-check``                8 of 8 passed
   =================================== =====================================

The sign-off command's figures of both grades are compared with those of
release 2.0 below. Slack is the worst of every mode and corner with the
sign-off derates.

.. table:: Figures of release 2.1 and release 2.0

   ========================================= ================ ================ ================
   figure                                    R8, 125 MHz      R8, 100 MHz      R7, 125 MHz
   ========================================= ================ ================ ================
   setup slack, function mode, slow          +0.277 ns        +2.277 ns        +0.221 ns
   setup slack, function mode, typical       +2.349 ns        +3.349 ns        +1.742 ns
   setup slack, function mode, fast          +2.843 ns        +3.843 ns        +2.469 ns
   setup slack, shift mode, slow             +3.491 ns        +5.491 ns        +3.453 ns
   hold slack, fast                          +0.120 ns        +0.120 ns        +0.117 ns
   ``dma_wr_ready`` class, flow, extracted   +1.211 ns        +2.211 ns        +0.012 ns
   standard-cell power (goal)                22.38 mW         17.96 mW         22.30 mW
                                             (24.25 mW)       (19.4 mW)        (24.25 mW)
   power (goal)                              29.52 mW         23.67 mW         29.44 mW
                                             (31.37 mW)       (25.1 mW)        (31.37 mW)
   idle power, standard cells (idle_power)   4.0%             4.3%             3.9%
   cells as placed                           38,895           38,895           39,034
   die area                                  3,648,922 um2    3,648,922 um2    3,647,416 um2
   ========================================= ================ ================ ================

The worst setup path at the slow corner is now the TT read in both grades.
The stricter antenna deck finds two gates of the 2.1 GDS over a
cumulative ratio of 200 and none over 220: 205.9 at LB2's pin
A_BIST_DIN[1] (net ``u_spatial._15228__1161``) and 200.7 at the input of
``fanout11856`` (net ``u_histogram._1210_``), ``runs/r8_release.rst``
section 6. What remains open is listed in the README.

4. Release 2.0
==============

Release 2.0 closes the block with ``pix_clk`` at 125 MHz (8.0 ns) for a
120 Hz readout of the sensor, and the one layout is signed off as the
125 MHz grade and as the 100 MHz grade, so a camera at 60 Hz uses the same
GDS (specification section 5.6). Its function is that of release 1.3. The
RTL is release 1.3's with POLARITY synthesised with the rest of the block,
and no path needed an RTL change at 8.0 ns. The block is implemented
afresh, and the closure at 125 MHz was made in the clock tree. Trial H1
(``runs/h1_trial.rst``) and candidates C5 and C6
(``runs/c6_candidate.rst``) preceded the release run. R7 is built from
commit a45ba7e, which holds C6's record in ``runs/signoff.csv``, and
repeats C6's layout.

4.1 Mainline and constraints
----------------------------

- CTRL.POLARITY (doc/interface.rst) is part of the mainline's RTL,
  reference model, testbench and bench cases from commit 03b9c0e, which
  applies the patches that release 1.3 kept in ``eco/``. The locked
  testbench and cases are those with which release 1.3 was signed off.
- ``constraints/speed_grade.sdc`` takes the grade from ``SPEED_GRADE`` (125
  or 100, a Tcl or environment variable), and the SDCs of the two grades
  differ only in the ``pix_clk`` period, the ``pix_clk`` port budgets and
  the crossing bound. The flow sets 125.
- ``signoff/kuban_isp_125.toml`` with the limits
  ``signoff/kuban_isp_125.limits.toml`` signs off the 125 MHz grade, and
  ``signoff/kuban_isp.toml`` the 100 MHz grade with its limits unchanged.
  Both include ``signoff/kuban_isp_block.toml``, which holds what they
  share. The power goals of the 125 MHz grade are release 1.2's times 1.25,
  rounded down (specification section 11). ``make signoff``, ``make
  release`` and ``make handoff`` run both grades, and ``make ci`` runs the
  early sign-off of both.
- The polarity ECO's make targets, its sign-off configuration
  ``signoff/kuban_isp_polarity.toml``, its stage scripts and the checks
  built on them (``polarity-frozen``, ``equiv-polarity``,
  ``polarity-check-size`` with ``scripts/check_size_polarity.tcl``, and the
  rest of ``polarity-own-checks``) left the mainline, because the frozen
  release 1.2.2 that they start from is no longer built there. Release 1.3
  stays buildable from its release commit 2559bf4, as release 1.2.2 does
  from cff71d2 (section 11).

4.2 Clock tree and eco stage
----------------------------

With release 1.3's SRAM advance window of 0.55 to 0.95 ns, trial H1 read
HIST at -0.327 ns and DL at -0.218 ns at global route. HIST could not be
advanced further, because its port B write data from ``forward_newer``
kept only 0.397 ns. The flow changed as follows.

- Each SRAM has a least advance against its own read data registers and a
  most advance against its unit's registers (``SRAM_ADVANCE``,
  ``ADVANCE_MIN`` and ``ADVANCE_MAX`` in ``flow/flow.mk``, specification
  section 9). HIST's read data registers hang from the unit gate on a
  capture branch of their own (``CAPTURE_BRANCH``), which the tree stage
  delays until they are 1.20 ns behind the macro, while the macro stays
  within 1.10 ns of its unit. ``flow/clock_trim.tcl`` and the final report
  fail a macro outside its bounds.
- The default most advance is 1.60 ns, because three spatial line buffers
  met 1.40 ns on the tree stage's estimate and exceeded it by up to
  0.114 ns on H1's extracted wires, with over 3.2 ns left on their inputs.
- The bank balance aims into ``BANK_SKEW_WINDOW`` (-0.10 to +0.02 ns),
  because the spatial bank registers ended 0.125 ns later on R5's
  extracted wires than on the tree stage's estimate, 0.185 ns after the
  rest of their unit.
- The unit balance buffers stand ``BALANCE_OFFSET`` (20 um) from their gate
  towards the middle of the core. On C5 the tree stage packed ten of them
  round the sensor interface gate, which pushed the pin access of
  ``clock_trunk_west`` 8.2 um along Metal3 and failed the trunk check.
- The eco stage puts a delay cell (``ECO_HOLD_CELL``,
  ``sg13g2_dlygate4sd1_1``) ahead of each hold endpoint still under zero
  after ``repair_timing``, where the setup slack is at least 1.0 ns. On H1
  ``repair_timing -hold`` stopped with RSZ-0064 and left a scan link at
  -0.047 ns. C6 holds one such cell, and the size check counts these
  cells as hold buffers.

The timing changes add no register and no RTL. The cells and power that
they cost are compared with release 1.3 in the table below, against the
standard-cell headroom of 1.56 mW at 100 MHz and 1.95 mW at 125 MHz
(specification section 11).

.. table:: Cost of the 2.0 layout against release 1.3

   ============================================ ============ ================
   figure                                       R6 (1.3)     R7 (2.0)
   ============================================ ============ ================
   cells as placed                              38,816       39,034
   clock buffers, gates and loads               1,746        1,759
   hold buffers                                 1,131        1,022
   repair and port buffers                      4,771        5,044
   standard-cell power, 100 MHz                 17.85 mW     17.89 mW
   standard-cell power, 125 MHz                 not signed   22.30 mW
   ============================================ ============ ================

4.3 Checks and views
--------------------

- ``make equiv-release`` is based on release 1.3, commit cff71d2 with the
  polarity patch of 2559bf4. It proves the top-level wiring, ``temporal``,
  ``defect``, ``histogram``, ``spatial``, ``tonemap`` and ``regs``, fails
  on a changed unit that it does not list, and can compare a unit with its
  reference outputs delayed by whole cycles. No output is delayed in 2.0.
  Both failing trials still fail.
- ``scripts/idle_power.tcl`` runs the bench and the power session at the
  ``pix_clk`` period of each grade (8.0 and 10.0 ns) and fails if either
  ratio is over 15%, missing or unparsed, or if the bench or the
  constraints ran at another period.
- ``make ecc-guard-fail`` runs the ``ecc`` run of the bench with the locked
  cases ``size_min`` and ``frame_err`` in place of its own case and passes
  only if each fails on its expected guard alone. The guards were added in
  release 1.2.2 and had not been seen to fail before.
- ``make views`` writes an SDC for each mode and grade
  (``kuban_isp_func_125.sdc``, ``kuban_isp_func_100.sdc``,
  ``kuban_isp_shift_125.sdc``, ``kuban_isp_shift_100.sdc``) and a Liberty
  pair for each corner and grade, and ``make views-check`` times them in
  both grades. The integration table reads the sign-off reports of both
  grades and fails on a report of another configuration or database
  (doc/integration.rst).
- The specification derives the cell estimate again from the 2.0
  synthesis (31,059 cells) and H1's growth by kind: about 39,000 cells as
  placed, with a band of 38,220 to 39,780 (section 10.5).

4.4 Verdicts and figures
------------------------

The verdicts of release run R7 on commit a45ba7e are given below.

.. table:: Verdicts of R7

   =================================== =====================================
   check                               verdict
   =================================== =====================================
   ``signoff/kuban_isp_125.toml``      SIGNOFF PASS, 30 checks
   ``signoff/kuban_isp.toml``          SIGNOFF PASS, 30 checks
   release bars of both grades         PASS
   own checks on the one database      11 of 11 passed
   =================================== =====================================

The sign-off command's figures of both grades are compared with those of
release 1.3 below. Slack is the worst of every mode and corner with the
sign-off derates. The outline is 0.48 um wider than release 1.3's, because
the core is sized from the 2.0 synthesis at the same starting utilization.

.. table:: Figures of release 2.0 and release 1.3

   ========================================= ================ ================ ============
   figure                                    R7, 125 MHz      R7, 100 MHz      R6 (1.3)
   ========================================= ================ ================ ============
   setup slack, function mode, slow          +0.221 ns        +1.221 ns        +0.930 ns
   setup slack, function mode, typical       +1.742 ns        +2.742 ns        +2.532 ns
   setup slack, function mode, fast          +2.469 ns        +3.469 ns        +3.326 ns
   setup slack, shift mode, slow             +3.453 ns        +5.453 ns        +5.392 ns
   hold slack, slow                          +0.263 ns        +0.263 ns        +0.283 ns
   hold slack, typical                       +0.191 ns        +0.191 ns        +0.198 ns
   hold slack, fast                          +0.117 ns        +0.117 ns        +0.103 ns
   standard-cell power (goal)                22.30 mW         17.89 mW         17.85 mW
                                             (24.25 mW)       (19.4 mW)        (19.4 mW)
   power (goal)                              29.44 mW         23.61 mW         23.56 mW
                                             (31.37 mW)       (25.1 mW)        (25.1 mW)
   idle power, standard cells (idle_power)   3.9%             4.2%             4.3%
   static drop, VDD                          0.064%           0.052%           0.058%
   static drop, VSS                          0.078%           0.062%           0.049%
   worst clock pin, slow (check_clock_slew)  0.310 ns         0.310 ns         0.283 ns
   cells as placed                           39,034           39,034           38,816
   die area                                  3,647,416 um2    3,647,416 um2    3,646,663 um2
                                                        
   ========================================= ================ ================ ============

The shift mode's worst setup path is the crossing from the ring node into
the settings of ``regs``, whose bound is one ``pix_clk`` period, so its
slack moves with the grade. Every macro lies inside its advance bounds on
the extracted tree (DL's read data registers 1.047 ns behind it against a
least of 1.00 ns, HIST 1.052 ns ahead of its unit against a most of
1.10 ns), and the spatial bank registers lie +0.014 ns from the rest
of their unit. The ``rtl`` check proves every one of its 19,749
compare points, where release 1.3 left 13 of them on random cycles.
What remains open is listed in the README.

5. Release 1.3
==============

Release 1.3 adds CTRL bit 2, POLARITY, as an engineering change on the
routed database of release 1.2.2. When a frame's copy of the bit is 1, the
tone unit sends 255 - v in place of each luma v, at the palette address and
on ``out_luma``, so the display turns black-hot between two frames without
a palette reload over the ring (doc/interface.rst, doc/verification.rst
section 11).

- The RTL and test changes are ``eco/polarity_rtl.patch`` and
  ``eco/polarity_test.patch``. Make applies them to a copy of the frozen
  files in the build folder and synthesizes the copy with the frozen
  script. The frozen files stay those of commit cff71d2, and ``make
  polarity-frozen`` (also in ``make ci``) stops when they differ.
- The ECO stage copies the changed cones into the rebuilt database of
  release 1.2.2, removes the 32 gates of the old cones, clocks the three
  new registers from new leaf buffers within the unit's balance step,
  stitches them into scan chains 2 and 4, repairs on estimated and
  extracted wires in both modes, routes the changed nets and the four
  trunk nets afresh and repairs antennas.
- ``signoff/kuban_isp_polarity.toml`` includes the frozen configuration,
  names the start database in ``[frozen]`` with each exception, and bounds
  the cells added, cells removed and nets rerouted from trial T2.
- ``make signoff`` builds and signs off both the frozen design and the
  ECO, with every own check on both. ``make release`` runs the release
  bars of both, and ``make views`` writes the views from the ECO.

Candidate C4 recorded the ECO's figures in ``runs/signoff.csv`` (commit
b47ed8a), and R6 is built from that commit. The pins, the outline, the
clock tree and the place of every start cell are those of release 1.2.2,
and the LEF abstract is the same file. The netlists, GDS, SPEFs, timing
views and constraints are the ECO's, so the top must take every view of
release 1.3 together.

.. table:: Figures moved by release 1.3, R5 and R6

   ============================================== ============ ============
   figure                                         R5           R6
   ============================================== ============ ============
   sign-off, setup slack in shift mode            +5.273 ns    +5.392 ns
   sign-off, worst removal slack, slow corner     +1.338 ns    +0.868 ns
   worst clock pin slew, typical corner           120.0 ps     123.4 ps
   standard-cell power                            17.84 mW     17.85 mW
   cells as placed                                38,768       38,816
   registers in scan chains                       5,949        5,952
   ``pix_clk`` mean arrival, slow corner          2.418 ns     2.421 ns
   ============================================== ============ ============

6. Release 1.2.2
================

Release 1.2.2 keeps the RTL of release 1.2.1 and corrects how the flow
and the hand-off files time the ports, the clock of the long SRAM branches,
the scan port budgets of the sign-off configuration and the test of the
DL_COUNT bank gate (design review R29 to R33).

- The cts, global_route, eco and report stages read the constraints after
  the estimated or extracted wires, so the sign-off helper chooses the port
  reference register on annotated timing. On R4 the flow counted the port
  budgets from a register 0.126 ns late at the slow corner. The final report
  lists the register of each clock.
- ``flow/views_sdc.tcl`` chooses the hand-off reference register of each
  corner with that corner alone loaded, and the hand-off SDC holds all
  three, selected by ``SIGNOFF_ROLE``.
- An SRAM clock branch longer than 600 um gets a relay buffer halfway
  along. LB3's clock pin goes from 0.238 to 0.104 ns at the slow corner,
  and every SRAM clock pin lies within the 0.20 ns sink aim.
- The sign-off configuration gives ``scan_in*`` and ``scan_out*`` 40% of
  their clock's period in each mode, as the constraints do, in place of
  4.0 ns in every mode.
- doc/interface.rst specifies DL_COUNT while a list runs and after RUN
  falls in the middle of one, and the ``ecc`` run reads it there. Mutant
  101 is caught.

Candidate C3 recorded the figures in ``runs/signoff.csv`` (commit f95c110),
and R5 is built from that commit. The pins, outline, floorplan and power
grid are those of release 1.2.1. The clock tree holds the six relay
buffers, and the eco stage's repairs changed with the port budgets, so the
top must take the views of release 1.2.2.

.. table:: Figures moved by release 1.2.2, R4 and R5

   ============================================== ============ ============
   figure                                         R4           R5
   ============================================== ============ ============
   flow final report, setup slack                 +0.705 ns    +0.765 ns
   hand-off SDC, setup slack                      +0.831 ns    +0.766 ns
   sign-off, setup slack                          +0.993 ns    +0.930 ns
   sign-off, hold slack at the fast corner        +0.095 ns    +0.103 ns
   worst SRAM clock pin, slow corner              0.238 ns     0.104 ns
   standard-cell power                            17.80 mW     17.84 mW
   cells as placed                                38,715       38,768
   mutants caught, control logic                  18 of 20     19 of 20
   ============================================== ============ ============

7. Release 1.2.1
================

Release 1.2.1 corrects the fast corner's parasitics. The flow had written
the fast SPEF at 0.786 of the extracted capacitance instead of the 0.88
that the specification states and the sign-off command uses (design review
R27). The eco stage's fast-corner hold repair, the final report, the clock
slew check at the fast corner and the fast hand-off views of releases 1.0
to 1.2 were therefore timed on lighter wires. The sign-off verdicts rest on
the command's own extraction and were not affected. From commit ef98bd4 on,
``flow/extract.tcl`` gives each corner its own factor, and
``flow/spef_scale.tcl`` reads each written file back and stops the stage
when its capacitance is more than 0.1% off its factor.

R4 is built from commit ef98bd4 with the RTL, constraints, floorplan, pins
and sign-off configuration of release 1.2, the record of candidate C2 in
``runs/signoff.csv`` included. Up to detailed routing its database is R3's,
bit for bit. From the eco stage on, the fast corner is timed on the
corrected wires, which moves the figures below.

.. table:: Figures moved by the fast-corner parasitics, R3 and R4

   ============================================== ============ ============
   figure                                         R3           R4
   ============================================== ============ ============
   fast SPEF, capacitance against the extraction  0.7857       0.8800
   eco stage: hold buffers inserted               7            4
   hold delay cells in the final netlist          1,058        1,065
   antenna diodes in the final netlist            96           97
   cells as placed                                38,707       38,715
   views: mean ``pix_clk`` arrival, fast          0.962 ns     0.991 ns
   sign-off: mean ``pix_clk`` arrival, fast       0.992 ns     0.992 ns
   ============================================== ============ ============

The pins and outline are those of release 1.2, but the top must take the
fast SPEF and fast Liberty views of release 1.2.1. The power split is
unchanged. On R4 ``idle_power`` reads 17.92 mW of standard cells sustained
(R3: 17.92 mW), of which 10.26 mW are registers, 3.43 mW combinational and
4.23 mW the clock network.

The release commit 198028f holds the records of R4 and closes design
review findings R27 and R28 (doc/design_review.rst section 5). The strict
antenna probe on R4's GDS was recorded after it, in commit 927b2e7.

8. Release 1.2
==============

Release 1.2 lowers the sustained power without changing the function. The
RTL frozen at commit fd1a5af was opened for this change alone, with the
power records PW1 (``runs/pw1_measure.rst``) and R3 as the reason of each
RTL commit. The release contains these changes:

- bank clock gates in place of the feedback multiplexers of rarely loaded
  registers (the temporal FIFO entries, settings and debt, the defect list
  state and the histogram plateau)
- stage clock gates that hold the operands of the spatial filter still when
  no pixel is in them
- a clock tree stage that tells bank gates from unit gates, so that only
  unit gates sit on the trunk, keeps every tree buffer's fanout within 8,
  and trims the tree to its slew aim (dummy loads removed, the last two
  buffer levels sized down)
- a buffer at the pin edge of every SRAM input whose routed Metal2 piece is
  over 80 um, placed after detailed routing
- an equivalence proof of each changed unit (temporal, defect, histogram and
  spatial) against release 1.1 at its outputs (``make equiv-release``)

The candidate builds C1 and C2 (``runs/c1_candidate.rst``) preceded the
release run. C2's sign-off figures were recorded in ``runs/signoff.csv``,
and the power goals of at most 19.4 mW in standard cells and 25.1 mW in all
were bound with that record. R3 is built from commit 40ff5f9, which holds
the record. Standard-cell power at the slow corner over the sustained
frames fell from 24.27 mW on R2 to 17.79 mW on R3 (-26.7%).

The split of the sustained power by group, measured by
``scripts/power_split.tcl`` on R2 (record PW1) and on R3 with each run's own
workload activity, is given below. The standard-cell total of this script
and of ``idle_power`` reads slightly above the sign-off command's figure
(R2: 24.45 against 24.27 mW).

.. table:: Power by group, slow corner, sustained frames (mW)

   ================ ======= ======= =======
   group            R2      R3      change
   ================ ======= ======= =======
   clock network    7.87    4.23    -3.64
   registers        13.15   10.26   -2.89
   combinational    3.43    3.42    -0.01
   standard cells   24.45   17.92   -6.53
   SRAMs            5.71    5.71    0.00
   ================ ======= ======= =======

The clock trim saved about 3.3 mW, and the bank and stage gates about
2.9 mW of register power and 0.3 mW of their units' trees.
``runs/r3_release.rst`` gives the split by unit and the expected and
measured saving of each change.

The gates remove more multiplexers than they add cells, so the size
estimate was corrected to about 38,700 cells as placed with a 2% band
(specification section 10.4). The smaller netlist gives a smaller core at
the same starting utilization of 45%, so the outline shrank by 18.72 um
east-west and 11.34 um north-south, from 2,343.36 x 1,580.04 um to
2,324.64 x 1,568.70 um. Every pin moved with its edge, and the top must
read the pin map and LEF of release 1.2 (doc/integration.rst section 1).

Two weaknesses of release 1.1 became smaller. On R2 the ``rtl`` check of
the sign-off command left 14 compare points on random cycles. The
fourteenth, ``u_spatial.product_pair[22]``, was a constant register left by
synthesis and is gone, because release 1.2 no longer registers that bit
(doc/verification.rst section 10). On R2's GDS the stricter copy of the
kit's antenna deck found six gates over the cumulative ratio of 200, two of
them over 220 at the tonemap SRAM's address inputs, whose nets ran 162 to
190 um on Metal2 from the pin edge. The SRAM input buffers cure that. On
the GDS of C2, which R3 repeats, two gates remain at 205.6 and 205.4 and
none is over 220 (``runs/r3_release.rst`` section 5).

The mutant draw of R3 left a new survivor in the enable of the DL_COUNT
bank gate (doc/verification.rst section 8). The review findings of the
power change and of release 1.1 are given in doc/design_review.rst
sections 3 and 4.

9. Release 1.1
==============

Release 1.1 passes the trunk check that release 1.0 failed. Commit 086f4e8
gives every load pin of a trunk net its own antenna diode in the clock tree
stage, abutting the side of its cell nearest the pin, so the antenna repair
at global route puts no diode on a trunk net. Commit 2e76f46 has the eco
stage repair data nets to the 0.8 ns slew aim of the specification and the
final report count the pins over it.

R2 is built from commit 2e76f46. The sign-off command, its release bars and
every one of the project's own checks passed. The release commit ac27f41
removes ``signoff/pending``, whose only row no longer failed, and of the
files that the flow reads it changes only one comment line in
``flow/cts.tcl``.

10. Release 1.0
===============

Release 1.0 is built by R1 from commit 42d609a, which makes synthesis
repeatable and sizes up the buffers that the slew repair leaves. The
sign-off command passed the block whole and its release bars passed, but
one of the project's own checks failed. The clock trunk west of the pin
reached five antenna diodes on Metal2 and Metal3, so ``check_trunk``
failed and ``make signoff`` exited with an error. The release commit
9f3b828 adds the item to ``signoff/pending``. Two earlier clean builds were
stopped (``runs/r1_release.rst`` section 4).

The planning estimate of about 32,000 cells had already been corrected to
about 40,200 cells as placed (specification section 10.3, commit
df34c46). R1 and R2 are held to its band of 39,396 to 41,004 cells.

11. Building a release
======================

Each release was built by its release run from the run commit of section 1.
The release commits change no RTL, constraint, flow script or sign-off
configuration against their run commits, except as the table below notes.

.. table:: Release commit against run commit

   ======= ========== ============== ===============================================
   release run commit release commit files of the build that differ
   ======= ========== ============== ===============================================
   2.2     759ba7c    c71d4a1        none
   2.1     21de33c    03ddb3a        none
   2.0     a45ba7e    c21b6a7        none
   1.3     b47ed8a    2559bf4        none
   1.2.2   f95c110    cff71d2        none
   1.2.1   ef98bd4    198028f        none
   1.2     40ff5f9    450b476        none
   1.1     2e76f46    ac27f41        one comment line in ``flow/cts.tcl``,
                                     ``signoff/pending`` removed
   1.0     42d609a    9f3b828        ``signoff/pending`` added
   ======= ========== ============== ===============================================

Release 2.1 is built from 21de33c and stays buildable from its release
commit 03ddb3a, whose RTL ``make equiv-release`` of release 2.2 reads as
its base. Release 2.0 is built from a45ba7e and stays buildable from its
release commit c21b6a7, the base of release 2.1's proof. Release 1.3 is
built from b47ed8a and stays buildable from its release commit 2559bf4.
The mainline from commit 03b9c0e on holds the polarity in its RTL and no
longer the ECO's targets, so neither release 1.3 nor its frozen release
1.2.2 is built from later commits. The ECO's files are kept unchanged in
``eco/release_1.3/`` and run only from commit 2559bf4. Release 1.2.2 stays
buildable from f95c110 and from its release commit cff71d2, whose frozen
files release 1.3 keeps, and release 1.2.1 from ef98bd4. Release 1.2 stays
buildable from 40ff5f9, and release 1.1 from its release commit ac27f41.

.. ---------------------------------------------------------------------------
.. verification.rst    KUBAN-ISP top-level testbench and test plan
.. ---------------------------------------------------------------------------

==============================
KUBAN-ISP verification plan
==============================

1. Testbench
============

The top-level testbench ``kuban_isp_tb`` drives ``kuban_isp`` at its ports
only. It is written from the specification and the interface document, and
its expected values come from the reference model through the case files in
``tests/cases``. It builds with ``verilator --binary --timing`` and the kit's
cell and SRAM models, and it runs from the root of the repository. It uses no
DPI, writes no file and overrides no parameter.

.. table:: Testbench files

   =============================== ===================================================
   file                            contents
   =============================== ===================================================
   ``tb/kuban_isp_tb.sv``          clocks, resets, the design, port checks, common
                                   steps and run selection; it includes the others
   ``tb/kuban_isp_runs.svh``       the twelve runs
   ``tb/kuban_isp_polarity.svh``   the display polarity parts of the ``ring`` run
                                   (section 11)
   ``tb/kuban_tb_pkg.sv``          case loading, records, checks, the SEC-DED
                                   encoder, the spatial filter, the temporal blend,
                                   the table build and the tone map
   ``tb/ring_master.sv``           register ring master and packet receiver
   ``tb/sensor_driver.sv``         sensor stream with the faults of the case files
   ``tb/dma_model.sv``             fetch and store streams with pauses and ready
                                   patterns
   ``tb/output_monitor.sv``        output framing, row throughput, pixel records
   =============================== ===================================================

``pix_clk`` runs at ``+period_ns`` (10 ns by default) and ``ring_clk`` at
50 ns with a phase offset of 13 ns, which the crossing run moves in steps of
one third of a ``pix_clk`` period. Every stimulus is driven and every output
is sampled on the falling edge of its clock, so a valid/ready word moves at
the rising edge that follows a falling edge at which both were high.

A minimum-length reset lasts four ``ring_clk`` cycles (200 ns) and ends on a
falling ``ring_clk`` edge, so that the ring master can send the first byte of
a packet in the first ring cycle after the release. While ``pix_rst_n`` is
low, ``out_valid``, ``dma_wr_valid`` and ``dma_rd_ready`` are checked low in
every cycle from the second on, and ``ring_out_valid`` likewise while
``ring_rst_n`` is low. Before the first reset no output is judged.

2. Case runs
============

A case run loads one directory of ``tests/cases``, writes the register list
of ``config.hex`` and reads it back, writes the defect list (setting
CTRL.DL_RAW for raw entries) and the palette, clears STATUS, sets RUN and
waits 2,000 cycles before the first ``sen_sof``. A missing case file fails the
run.

The sensor driver sends the frames with the horizontal and vertical blanking
of the case, where 0 means the specification's minimum, and injects the
fault of ``errors.hex`` in each frame. The DMA model sends ``history.hex`` as
the fetch words of frame 0. It sends the store words of frame k - 1 as the
fetch words of frame k, starting with ``dma_rd_sof`` once all W x H of them
have been accepted, or 400 cycles after the last one where words were
dropped.

The following checks are made in every case run.

.. table:: Checks of a case run

   ========================== =====================================================
   item                       check
   ========================== =====================================================
   output pixel               ``{out_luma, out_rgb}`` equals ``expect_out``
   output framing             ``out_sof`` at pixel (0, 0), ``out_eol`` at the last
                              pixel of each row, W x H pixels in each frame
   output throughput          every output row takes exactly W consecutive cycles
   store word                 equals ``expect_store``, first word of a frame with
                              ``dma_wr_sof``, W x H words in each frame
   DL_COUNT                   read 64 cycles after the last output pixel of each
                              frame, equals line k of ``expect_regs``
   STATUS                     bits 0 to 4 and 9 to 12 equal the last line of
                              ``expect_regs``, bits 5 to 8 as the run expects
   ========================== =====================================================

A run passes when every check passed and at least one ran. It prints the
number of checks and ends with ``BENCH PASS``, or with ``BENCH FAIL`` after the
first 60 failed checks, a watchdog of 40 ms or the end of the run.

3. Runs
=======

Each run is selected by ``+test=NAME``. The table lists what each run does,
the cases that it reads and the review findings that it covers.

.. table:: Runs

   =================== ================================================================ ================ ==========
   run                 stimulus and checks                                              cases            findings
   =================== ================================================================ ================ ==========
   ``workload``        all frames at the minimum blanking, every pixel, word and        workload         R1, R5,
                       register checked. Prints ``workload_start_ns`` (first                             R6, R10,
                       ``sen_sof``), ``workload_end_ns`` (last output pixel),                            R21
                       ``throughput_pct`` (lowest row, percent) and ``cycles``
   ``idle``            two frames checked, then the sensor stops with the clocks        workload         R1, R10
                       running and no fetch is offered. From 3,000 cycles after the
                       second frame has left, 25 us in which ``out_valid`` and
                       ``dma_wr_valid`` must stay low, printed as ``idle_start_ns``
                       and ``idle_end_ns``
   ``reset_pix``       ``pix_rst_n`` at minimum length in row 6 of frame 1, a read      reset            R2, R6,
                       of CTRL in the first ring cycle after, reset values of every                      R14
                       register, the registers written again and the case checked
                       from its first frame. The DMA model is not reset and sends
                       the rest of its interrupted frame first, so filtering must
                       resume at frame 1
   ``reset_ring``      ``ring_rst_n`` at minimum length in row 6 of frame 1, with a     reset            R2
                       read held in its crossing, which must get no answer. A read
                       in the first ring cycle after returns the programmed
                       SP_WEIGHT, and every frame stays exact
   ``reset_both``      random sensor, DMA and ring traffic with no reset, then both     reset            R2, R6
                       resets together at minimum length at a random time, a read
                       of ID in the first ring cycle after, reset values and the
                       whole case
   ``reset_crossing``  a held write must not repeat: RUN reads 0 after a pix reset      none             R2, R15,
                       that follows an odd and an even number of accesses ending                         R17
                       with a write of RUN, and LINE_SHORT stays set after a ring
                       reset that follows a write clearing it. Then a sweep of 768
                       trials (table 4) with each reset asserted at every
                       ``pix_clk`` cycle of the crossing of a write and a read
   ``hist``            case hist to frame 2, RUN cleared in row 5 of frame 3 (no        hist, late       R6
                       output or store word may follow), then case late and case
                       hist from a new enable: one bin, alternating bins, A, B, A
                       runs, the plateau, the linear table until the first build,
                       late frames and HIST_LATE
   ``stream``          five passes of the case with fetch pauses, underruns, start      stream           R4, R8,
                       word faults and store ready patterns (table 5). Every store                       R9, R14,
                       word is checked per pixel, and the output is followed from                        R18
                       the words seen through the histogram, table build, tone map
                       and palette
   ``frame_err``       short line, long line, missing last row, extra rows and          frame_err        R3
                       ``sen_sof`` during the flush, each followed by good frames,
                       every pixel checked
   ``ecc``             single errors in all 32 bit positions, double errors, order      ecc              R5
                       errors, runs of 3 and 4 defects, a row end followed by a row
                       start and a corner cluster, DL_COUNT per frame and in mid-list
                       (section 8), then RUN cleared in mid-list of a new enable
   ``ring``            register map, reset values, field masks, refused and             none             none
                       unmapped accesses, DL and PAL read back with both DL_RAW
                       settings, refusal while RUN is 1, STATUS write-1-to-clear
                       (also against an event in every cycle), ROW_EXTRA beside
                       LINE_LONG for a row after a long last row, passed and taken
                       packets, a packet sent while one is held, partial packets,
                       the shadow registers written while frames run
                       (section 6), and the display polarity (section 11)
   ``size``            the narrowest and the widest frame, all units active             size_min,        R1, R5,
                                                                                        size_max         R21
   =================== ================================================================ ================ ==========

Findings R7, R11, R12 and R13 concern timing, netlist structure and the
floorplan and are covered by the flow and sign-off, not by this testbench.
Of the findings of release 1.2, R21 is covered by the workload and size
runs, and R19, R20 and R22 to R26 by the flow, the project's own checks and
the equivalence proof of section 9.
The fault of R16, a held word sampled while it changes, cannot appear in
zero-delay simulation, so no run covers it.

4. Resets across an access
==========================

A trial starts a register access on SP_WEIGHT at a falling ``ring_clk`` edge
and asserts one reset for 200 ns at a given offset. The offsets run from 3 to
L + 8 ring cycles, where L is the measured latency from the first byte sent
to the first byte of the answer (15 cycles in sign-off run S4). They step by
one ``pix_clk`` period from 6 to L + 2 ring cycles and by one ring cycle
outside. Every offset is tried for a write and a read, for each reset and at
three ring phases. SP_WEIGHT is read back afterwards. The accepted outcomes are listed below.

.. table:: Accepted outcomes of a trial

   ========== ========= ===========================================================
   reset      access    accepted outcome
   ========== ========= ===========================================================
   pix        write     STATUS 2 and SP_WEIGHT 0, or STATUS 1 and SP_WEIGHT 0 or the
                        value sent. A reset asserted before the seventh byte
                        permits only STATUS 1 with the value sent, or STATUS 2
   pix        read      STATUS 1 with the old value or 0, or STATUS 2. SP_WEIGHT
                        reads 0
   ring       write     STATUS 1 and the value sent, or no answer and either the
                        old value or the value sent
   ring       read      STATUS 1 with the old value, or no answer
   ========== ========= ===========================================================

A pix reset must always be answered. The sweep fails unless pix resets give
both STATUS 1 and STATUS 2 answers and ring resets give both answered and
unanswered accesses. In S4 the 768 trials gave 228 STATUS 1 and 156 STATUS 2
answers under pix resets, and 18 answered and 366 unanswered accesses under
ring resets.

5. Stream passes
================

Each pass starts from RUN rising, so frame 0 is unfiltered. A store word is
checked against the filtered value of section 3.4 of the specification, from
``expect_spatial`` and the history word that the DMA model sent for that
pixel, and against the unfiltered value 4 x c. The plan of each frame says
which of the two is accepted.

.. table:: Stream passes

   ==== ======================================================= ===================== ==========
   pass fetch and store behaviour                               frame plan            STATUS
   ==== ======================================================= ===================== ==========
   1    32-cycle fetch pauses before the first, middle and      filtered, equal to    none
        last word of each row (frames 1, 2, 3), store ready     the case
        alternating, low one cycle in three, and low for 32
        cycles in each row period (frames 1, 2, 3)
   2    100-cycle fetch pause in mid-row (frame 1), no fetch    per pixel in the      5
        for frame 2 until its first store word, 100-cycle       affected rows, frame
        pause across a row end (frame 3)                        2 unfiltered, frame 3
                                                                filtered elsewhere
   3    33-cycle pause started by the first store word of each  per pixel (frame 1),  5, 6
        row (frame 1), a start word at word 5 W + 7 carrying    filtered before the
        the first history word of frame 3 (frame 2)             start word (frame 2)
   4    fetch of frame 1 without ``dma_rd_sof``, store ready    frame 1 unfiltered,   7, 8
        low for 80 cycles in mid-row of frame 2                 frame 2 filtered with
                                                                words dropped in
                                                                order, frame 3
                                                                unfiltered
   5    fetch of frame 1 withheld until its first store word    per pixel, at least   5, 6
        and then sent in full, a 100-cycle pause in frame 2     one unfiltered in
        followed by a start word while pixels are owed          frames 1 and 2, frame
                                                                3 filtered
   ==== ======================================================= ===================== ==========

The DMA model may stop the fetch stream for 32 cycles in each row period,
and the FIFO then never runs empty. A single 33-cycle pause does not empty a
40-word FIFO, and a pause placed by word index is taken one FIFO depth ahead of
its pixel, so it ends at a row end without an underrun. The 33-cycle pause of
pass 3 is therefore started by the store stream, inside the block's own row,
so that one word is lost in each row period and the FIFO runs empty after
about eight rows.

Two readings of the specification are built into the plans. A frame whose
first pixel finds the FIFO empty, and whose words then arrive, is checked per
pixel, and the frame after it must be filtered with its own history. A start
word that arrives after a frame whose fetch never came is held for the next
frame, which must be filtered. In pass 5 FETCH_SOF_MISSING is accepted as well
as FETCH_UNDERRUN.

6. Shadow registers
===================

The last part of the ``ring`` run writes the five shadowed settings while
frames run and checks that each set acts from the next frame start. Its four
frames of 1,024 x 8 pixels are made by the testbench (a curved ramp with
noise) and sent at the minimum blanking, which is where a frame start comes
closest to the tail of the previous frame in the temporal unit. DL_SIZE is 0,
so the spatial unit sees the sensor pixels, and the testbench computes its
output with the formula of section 3.3 of the specification. That function
was compared once with ``expect_spatial`` of case ``stream``, and all 4,096
pixels agreed.

The settings below are used. Set 1 is written 16 cycles into row 0 of frame 1,
after the shadow copy of that frame and before the frame reaches the temporal
unit, which the run checks from the store stream. Set 2 is written in the last
row of frame 2, and the run checks that frame 3 has not started when the
write is answered.

.. table:: Shadow settings

   ============= ============= ============= =============
   register      set 0         set 1         set 2
   ============= ============= ============= =============
   TF_ALPHA      0xFDB97531    0x13579BDF    0x96A53C0F
   TF_SHIFT      4             2             5
   SP_WEIGHT     0x123579BF    0x02468ACE    0
   SP_SHIFT      3             4             0
   PLATEAU       0xFFFFF       24            40
   frames        0, 1          2             3
   ============= ============= ============= =============

Frame 0 is unfiltered. Every store word of frames 1 to 3 must equal the
filtered value of section 3.4 with the TF_ALPHA and TF_SHIFT of its frame,
from the spatial output of its frame and the history word that the DMA model
sent. Every output pixel is followed through the table built from the
previous frame with the PLATEAU of that previous frame, the tone map and the
palette, as in the stream passes.

7. Run times
============

The run times below are those of the RTL runs in sign-off run S4, built
with Verilator 5.046, as the simulator reports them when the run ends.

.. table:: Run times, S4

   ================== ========== ==========
   run                simulated  wall time
   ================== ========== ==========
   ``workload``       564 us     0.160 s
   ``idle``           513 us     0.107 s
   ``reset_pix``      548 us     0.098 s
   ``reset_ring``     446 us     0.093 s
   ``reset_both``     466 us     0.075 s
   ``reset_crossing`` 3 ms       0.462 s
   ``hist``           2 ms       0.264 s
   ``stream``         1 ms       0.278 s
   ``frame_err``      883 us     0.175 s
   ``ecc``            523 us     0.097 s
   ``ring``           1 ms       0.475 s
   ``size``           1 ms       0.217 s
   ================== ========== ==========

The ``ecc`` run has since gained the DL_COUNT reads of section 8. In the
bench check of a sign-off run on the work tree (``--only
design,bench,mutants``) it simulated 583 us in 0.354 s, and the other eleven
runs kept their simulated times. The twelve runs take about 2.5 s together.
The sign-off command also runs all twelve on the synthesised netlist and on
the final netlist of the layout, each from four start states of the
registers, and all 24 passed in the release run R5 of release 1.2.2, the
new ``ecc`` run included.

8. Known survivors
==================

The mutants below survive every run and are left as they are, because no
access within the interface document makes them change a port. Mutants 0 to
97 are numbered, with their lines, as in the draw of sign-off run S4 on
release 1.1, which caught 28 of 30 mutants and 18 of 20 in control logic.
The draw of the release run R3 on release 1.2 caught 28 of 30 and 18 of 20,
and its survivors are 0 (now at ``rtl/spatial.sv:187``), 5, 90 (now at
``rtl/defect.sv:422``) and 101, numbered as in that draw. Mutant 97 was not
drawn there. The release run R4 of release 1.2.1, with the same RTL, caught
28 of 30 and 18 of 20 as well. Mutant 101 is now caught by the ``ecc`` run,
as described at the end of this section, and the release run R5 of release
1.2.2 caught 28 of 30 and 19 of 20, with survivors 0, 5 and 90.

.. table:: Known survivors

   ====== ========================== ============================================
   mutant place                      change
   ====== ========================== ============================================
   0      ``rtl/spatial.sv:174``     ``even_delay`` loses its reset
   5      ``rtl/sensor_if.sv:75``    ``evt_sof_early`` inverted in
                                     ``event_pending``
   90     ``rtl/defect.sv:421``      ``valid_1`` stuck at 0 in ``pipe_busy``
   97     ``rtl/temporal.sv:223``    latch condition of ``alpha`` inverted
   ====== ========================== ============================================

**Mutant 0.** ``even_delay`` only selects, for the column entering the spatial
window, between the line buffer output and its hold register. It is still
cleared when RUN falls, so stale bits can outlast only a pix reset. They are
shifted out by the edge at which RUN rises and the first two edges of the
first pixel, all in row 0 of the first frame. That row is never emitted, and
``out_data`` of the unit loads only for emitted rows, long after the window
has moved past those columns. No output changes, valid or not. The only
access that leaves stale bits is a pix reset in mid-traffic, which the reset
runs already apply, and no register reads ``even_delay``.

**Mutant 5.** ``evt_sof_early`` is set only at the edge at which SOF_EARLY
moves ``sensor_if`` from RECEIVE to GENERATE. While it is 1 the state term
holds the gate open, and while it is 0 the inverted term does, so the mutant
runs the unit on the ungated clock and a pulse can never be stretched. The
extra edges fall where the gate would be closed, in IDLE or while RUN is 0.
There they change only ``idle_count``, which IDLE does not read and the start
pixel clears, and ``out_data`` while RUN is 0. That value reaches only
``down_1`` and ``down_2`` of the defect unit, which the first two pixels of
the next frame overwrite before the window reads them. Neither register can
be read over the ring, so no access shows the extra edges.

**Mutant 90.** ``pipe_busy`` is read only together with ``input_done``, to
close ``frame_active`` after the last flush row. ``input_done`` is set at the
edge of the last pixel of that row and cleared by the next start pixel, and
no pixel arrives in between. In the one cycle in which ``valid_1`` and
``input_done`` are both 1, ``valid_2`` is 1 as well, because every row
arrives as at least 16 consecutive pixels. The OR therefore never depends on
``valid_1``. A sensor cannot place a pixel in that cycle either, because a
``sen_sof`` during the flush is ignored and the next frame must keep the
minimum vertical blanking.

**Mutant 97.** With the condition inverted, the temporal unit loads the
shadow TF_ALPHA at every edge except that of the first pixel, so a pixel
takes the shadow value current two edges after it enters. This differs from
the design only if the shadow copy at a frame start falls while the unit
still holds pixels of the previous frame. At the minimum vertical blanking
and full width the copy comes 31 cycles after the last pixel of the previous
frame has read its weight, as measured with the frames of the shadow test. Below 694 pixels
of width the 2,240-cycle term of the blanking leaves more room. With the
blanking of frame 1 set 48 cycles below the minimum, the shadow test fails
on this mutant in the last pixels of frame 1 and passes on the design, so the
test will catch it if the pipeline ever grows by that much. The blanking
after a frame error counts from the end of the completion, and a frame cut
by RUN falling sends no further pixel or store word, so no access within
the interface document brings a shadow copy closer.

**Mutant 101, caught.** ``counts_load`` is the enable of ``u_counts_gate``,
which clocks ``dl_counts`` (DL_COUNT). With ``list_end`` inverted the gate
is open in every cycle of a list except the one in which it ends, so
DL_COUNT follows the live counts while a list runs and keeps the partial
counts when RUN falls in the middle of a list. The interface document
specifies that DL_COUNT returns the counts of the last list read to its end
at any time. The ``ecc`` run therefore reads DL_COUNT when the sensor
reaches the middle row of each frame, and expects 0 in frame 0 (the run
starts from a reset) and line
k - 1 of ``expect_regs`` in frame k, as well as line k after each frame. It
then clears RUN, reads DL_COUNT, sets RUN again and, in the middle row of
the first frame, reads DL_COUNT, clears RUN and reads DL_COUNT twice more
(at once and 200 cycles later). Each of these reads expects the last line
of ``expect_regs``. Because a list cannot end before the last centre pixel
of its frame, the run checks that every access in mid-list is answered
before the sensor reaches the frame's last row. The list of case ``ecc``
holds counted entries after its last entry in the frame, so its live
counts in mid-frame always differ from its final counts.

``make ecc-guard-fail`` shows that both guards fail. It runs the ``ecc``
run with a wrong case in place of case ``ecc`` and passes only if the run
fails on the expected guard alone, and if the run on case ``ecc`` passes.
The case ``cut``, written at run time by
``tests/cases/ecc_guard/cut_case.py`` from the case writer of
``model/gen_cases.py``, is case ``ecc`` with an early start word one pixel
into the middle row of frame 0 and the model's long blanking after it. A
read started in that row can only be answered after the list of frame 0
has ended, whatever the speed of the ring, while the value that it expects
is still read, so only the guard ``answered after the list`` sees it. The
locked case ``frame_err`` ends frame 1 before its middle row, which only
the guard ``middle row missed`` sees. Up to release 2.0 the first trial ran
the locked case ``size_min`` instead. Its 16 x 8 frames leave too little
time between the middle and the last row for a DL_COUNT read and the CTRL
write after it, so that trial failed only because of the ring's speed
against the frame, and it was replaced.

The mutation (``run & active & !list_end``) was applied by hand to a copy of
the RTL outside the repository, behind a plusarg, so that one build serves
the design and the mutant. The testbench was built against it with Verilator
5.046, the kit's SRAM models and a behavioural model of the clock gate cell.
The testbench of release 1.2.1 was built the same way against a copy that
holds the mutation alone. The results are listed below.

.. table:: Mutant 101 by hand

   ========= ================ ============================================================
   RTL       runs             result
   ========= ================ ============================================================
   design    all twelve       pass
   mutant    testbench of     all twelve pass
             release 1.2.1
   mutant    ``ecc``          fail, 6 mismatches: DL_COUNT reads 0x00C0300E in mid-list
                              of frames 0, 1 and 2 and of the new enable's first frame,
                              where 0, 0x01404820, 0x01404820 and 0x01404820 are
                              expected, and 0x00C03010 twice after RUN fell, where
                              0x01404820 is expected
   ========= ================ ============================================================

The same copy with each of mutants 0, 5, 90 and 97 applied by hand passes the
``ecc`` run, as expected from the reasons above.

The sign-off command's own draw shows the same. A sign-off run on the work
tree with ``--only design,bench,mutants`` drew the mutants of release run
R4, caught 28 of 30 and 19 of 20 in control logic, and reports mutant 101
as caught by ``test=ecc``. Its survivors are 0, 5 and 90, and mutant 97 was
not drawn.

Mutant 103 (``rtl/regs.sv:344``, shadow copy condition of TF_ALPHA inverted)
was a survivor too. The shadow test of section 6 fails on it from pixel
(0, 0) of frame 1, because set 1 then acts one frame early.

9. Equivalence with release 1.1
===============================

The sign-off command's ``equiv`` and ``rtl`` checks compare the netlist with
the RTL of the same release, and the locked testbench may miss an enable
that loads a held word too often. Each unit whose RTL changed in release
1.2 is therefore proved against the same unit of release 1.1 (commit
ac27f41) by a sequential equivalence run. ``make equiv-release`` runs the
proofs from ``formal/``, and ``make signoff`` runs it with the project's
own checks. The target fails on a failed, undecided or timed-out proof, and
on any RTL file changed since ac27f41 that no listed unit holds.

This section describes the run against release 1.1 as releases 1.2 to 1.3
used it. Release 2.0 based the run on release 1.3, the RTL of release 1.2.2
with the polarity patches applied, and release 2.1 based it on release 2.0
(commit c21b6a7), as section 9.1 describes. Release 2.2 bases it on
release 2.1 (commit 03ddb3a), as section 9.2 describes.

For each unit a miter holds the release 1.1 unit and the release 1.2 unit
with shared inputs, and asserts that every output is equal at every step
after reset. For ``temporal``, ``defect`` and ``histogram`` the proof runs
in SBY with ``multiclock on``, so every clock is an input sampled at each
step and a gated clock rises only where the clock gate latch lets it. The
engine is ``abc`` with signal correspondence (``scorr``), which merges the
registers that it proves equal by induction, followed by PDR on the rest.
A counterexample is replayed with z3 (``aigsmt z3``). The installed Yices is
never used, because it can pass a false property on wide sums.

``spatial`` needs its stage assertions to be inductive in one step per
clock edge, which the sampled clocks of ``multiclock`` break. Its model
therefore turns every gated clock into the load enable of its flops on the
one root clock: a flop behind a chain of gates loads on an edge exactly when
every enable of the chain was 1 before it. This holds because each gate
enable settles before the rising edge, which the sign-off clock gating
checks require, and a stuck-open enable still loads its flops on every
edge. The outputs and stage assertions are combined into one property
(``orpos``), ``scorr`` proves it by induction with the property as a
constraint, and PDR then closes it. A register records whether every
assertion held in the step before, and the miter assumes it. The first step
at which any assertion fails still meets that assumption, so the failure is
still found.

The proof rests on the conditions below.

.. table:: Conditions of the proof

   ========================== ==========================================================
   item                       condition
   ========================== ==========================================================
   ``scan_en``                tied to 0. Shift mode is covered by the scan shift check
                              through every chain
   resets                     asserted in the first step, free after it
   registers without reset    start from the same arbitrary value on both sides where
                              the name is the same, and at 0 where the register is
                              renamed or new
   SRAM macros                cut. Their read data is one input shared by both sides,
                              and every other macro pin is compared as an output
   spatial stage registers    asserted equal while ``mark_valid[k]`` is 1, for each
                              stage k, and the unchanged state asserted equal at every
                              step (``formal/spatial_helpers.txt``). These assertions
                              are proved with the outputs, never assumed
   spatial clock gates        modelled as load enables on the root clock, valid while
                              every gate enable settles before the rising edge
   ========================== ==========================================================

Because the SRAMs are cut, the proof also shows that every macro sees the
same enables, addresses and write data as in release 1.1. The stage
assertions of ``u_spatial`` are needed because its stage registers hold
between pixels where those of release 1.1 load unwritten line buffer words,
so they pair with release 1.1 only while a pixel is in them.

The proofs of the release run R3 are listed below.

.. table:: Equivalence with release 1.1, release run R3

   ================ ============================================== ========= ==========
   unit             changed                                        verdict   time (s)
   ================ ============================================== ========= ==========
   ``temporal``     FIFO entry, settings and debt bank gates        pass      29
   ``defect``       list slot, pointer, address and count gates     pass      8
   ``histogram``    plateau gate                                   pass      4
   ``spatial``      settings gate, 13 stage gates, bit 22 of the   pass      214
                    first product sum row no longer registered
   ================ ============================================== ========= ==========

``make equiv-release-fail`` shows that the proof finds a wrong enable. It
applies ``tests/cases/equiv/temporal_entry_gate_open.patch``, which holds
one FIFO entry gate of ``temporal`` open, and
``tests/cases/equiv/spatial_weight_gate_open.patch``, which holds the
settings gate of ``spatial`` open, each to a copy of the work tree, and
passes only if both proofs fail. In the release run R3 the first failed at
step 14 on ``evt_fetch_sof_missing`` after 32 s and the second at step 2 on
``shift_setting`` after 95 s. In the release run R4 of release 1.2.1 the
four proofs passed in 18, 5, 2 and 167 s, and the trials failed at step 18
on ``dma_wr_sof`` after 28 s and at step 2 on ``shift_setting`` after
88 s.

A wrong stage enable of ``spatial`` (the product pair gate opened one stage
late) was tried by hand and not found. Its effect reaches an output only
after three input rows and five stages, deeper than the bounded search
reached, and PDR timed out after 900 s. An undecided proof fails the
target, so such a change cannot pass it, but the proof does not give a
counterexample for it.

The proof does not cover shift mode, the units that did not change
(``sensor_if``, ``tonemap``, ``palette``, ``regs``, ``ring_node``), the
contents of the SRAMs, or start states in which a renamed register without
reset holds a value other than 0. The netlist is compared with the RTL of
release 1.2 by the sign-off command (section 10), and the timing of the
gate enables by the sign-off timing checks.

9.1 Against release 2.0
-----------------------

Release 2.1 changes only ``temporal``: its store FIFO
(``rtl/temporal_store_fifo.sv``) works out the next state for each value
of ``dma_wr_ready`` and selects between them in
``rtl/temporal_ready_select.sv``. For release 2.1,
``formal/equiv_release.sh`` took the RTL of release 2.0 from commit c21b6a7
and proved every unit of ``formal/release_units.txt`` against it.
``temporal`` had to be listed. The units that release 2.0 changed stayed
listed, so the top's wiring, ``defect``, ``histogram``, ``spatial``,
``tonemap`` and ``regs`` were proved as well. The store FIFO keeps the
register names of release 2.0, so the proof paired the same 1,767 register
bits of ``temporal``.

``make equiv-release-fail`` ran three trials, each on a copy of the work
tree, and passed only if each proof failed: one FIFO entry gate held open
(``temporal_entry_gate_open.patch``, which now reaches the fetch FIFO), bit
0 of the store count taking the ready-low state when ready is high and the
ready-high state when it is low (``temporal_count_wrong_select.patch``),
and the settings gate of ``spatial`` held open
(``spatial_weight_gate_open.patch``).

9.2 Against release 2.1
-----------------------

Release 2.2 changes only ``sensor_if``. The register ``long_row`` holds
from the cycle after a row's W-th pixel without ``sen_eol`` through the
row's later pixels, up to its ``sen_eol`` or first idle cycle, and masks
ROW_EXTRA for those pixels only. ``extra_check`` is cleared by a frame
start, an ignored frame start and RUN at 0, and ``long_row`` is a term of
the clock gate enable. ``evt_row_extra`` therefore differs from release 2.1
for pixels that follow a long last row, and no other output is meant to
change.

``formal/equiv_release.sh`` takes the RTL of release 2.1 from commit
03ddb3a and proves every unit of ``formal/release_units.txt`` against it.
``sensor_if`` must be listed, and the target fails on any changed file that
no listed unit holds. The other units stay listed, so the top's wiring,
``temporal``, ``defect``, ``histogram``, ``spatial``, ``tonemap`` and
``regs`` are proved against unchanged files, and their lines give the
settings of the failing trials.

The last column of a unit line names the outputs that are left out of the
comparison, as patterns separated by commas, or ``-`` for none. An output
that is left out is still built on both sides, so the registers and clock
gate enables that it feeds stay in the model, and only its own equality is
not asserted. Each such output needs a written reason in the file.
``sensor_if`` leaves out ``evt_row_extra``, because its function changed by
design, and the ``ring`` run of the testbench checks ROW_EXTRA after a long
last row.

The proof of ``sensor_if`` also needs a rule on its inputs. The unit's
counters stand behind a clock gate that opens on ``run_toggle``, and the
free inputs of the miter can let RUN fall while that gate is closed. The
added enable terms then clock the unit on one side only, where release 2.1
holds its registers. Without the rule the proof failed at step 8 on
``out_data`` (a frame start pixel loaded while RUN was 0). With
``out_data`` also left out it failed at step 108 on ``out_err`` (a
``frame_err`` cleared on one side only and read by a one-pixel frame). In
the design ``regs`` writes RUN and ``run_toggle`` at the same ``pix_clk``
edge, and ``run_toggle`` is 1 in the first cycle with the new RUN.
``formal/sensor_if_inputs.txt`` states this as input rules. A rule file of
this name can be given for any unit, and each input that it lists is held
between rising clock edges and changes only at an edge after which its
guard input is 1, if it has one. The miter assumes the rules while the
unit is out of reset. The conditions that ``sensor_if`` adds to those of
section 9 are listed below.

.. table:: Added conditions of the sensor_if proof

   ========================== ==========================================================
   item                       condition
   ========================== ==========================================================
   ``evt_row_extra``          not compared
   ``run``, ``run_toggle``    held between rising edges of ``clk``. RUN changes only
                              at an edge after which ``run_toggle`` is 1. Free while
                              ``rst_n`` is low
   ========================== ==========================================================

The proofs against release 2.1 are listed below, with the run times of
their first run, in which two proofs at most ran at a time beside a layout
flow.

.. table:: Equivalence with release 2.1

   ================ ============================================== ========= ==========
   unit             changed                                        verdict   time (s)
   ================ ============================================== ========= ==========
   ``sensor_if``    ``long_row``, ``extra_check`` clear, gate      pass      17
                    enable (``evt_row_extra`` left out)
   ``kuban_isp``    none                                           pass      1
   ``temporal``     none                                           pass      22
   ``defect``       none                                           pass      5
   ``histogram``    none                                           pass      1
   ``spatial``      none                                           pass      115
   ``tonemap``      none                                           pass      1
   ``regs``         none                                           pass      1
   ================ ============================================== ========= ==========

``make equiv-release-fail`` runs four trials, each on a copy of the work
tree, and passes only if each proof fails. The fourth,
``sensor_if_line_long_per_pixel.patch``, takes ``long_row`` in place of
``long_pending`` for LINE_LONG in GENERATE, so that every later pixel of a
long row reports it again. The results are listed below.

.. table:: Failing trials against release 2.1

   ========================================== ============= =================================== ==========
   patch                                      unit          failed at                           time (s)
   ========================================== ============= =================================== ==========
   ``temporal_entry_gate_open.patch``         ``temporal``  step 14, ``evt_fetch_sof_missing``  47
   ``temporal_count_wrong_select.patch``      ``temporal``  step 18, ``dma_wr_valid``           54
   ``spatial_weight_gate_open.patch``         ``spatial``   step 2, ``weight_setting``          80
   ``sensor_if_line_long_per_pixel.patch``    ``sensor_if`` step 8, ``evt_line_long``           1
   ========================================== ============= =================================== ==========

The proof does not cover the ROW_EXTRA pulse. A change that reaches
``evt_row_extra`` alone passes it, as a copy without the ``long_row`` mask
in IDLE did after 26 s in a run that is not kept as a trial. Two further
such runs showed that the settings are needed and that the rules do not
hide the RUN path: with
``evt_row_extra`` compared the proof fails at step 10 on that output, and
with ``run_toggle`` removed from the gate enable it fails at step 2 on
``out_data``. The input rules are not proved by this run, because the proof
of the top cuts ``regs`` and ``sensor_if``.

10. Netlist against the RTL
===========================

The sign-off command's ``rtl`` check compares the netlist with the RTL. In
release run R2, 14 of its 19,758 compare points rested on 20,000 random
cycles and not on a proof, and 13 of them did so up to release 1.3. On the
2.0 netlist of candidate C6 the check proves every point (63 outputs,
6,088 register next states, 5,970 clocks and resets, 1,658 macro inputs),
and its leftover list is empty. The RTL of those bits did not change, so
the difference lies in how ABC mapped this synthesis, and a later netlist
may again leave points undecided. The rest of this section describes the
releases up to 1.3.

Those 13 points are ``u_temporal.out_data[1]`` to ``out_data[13]``, the
next states of ``out_word[3]`` to ``out_word[15]``. ``out_word`` is bits
19:4 of the blend sum 16 h + 8 + k d (section 3.4 of the specification), a
shift-add that ABC restructures. The check's own ABC step stops at 3,000
conflicts, as its log shows::

   &fraig -x -C 3000; &sat -a -z -C 3000

and its leftover miter has 13 live outputs. With a limit of 100,000
conflicts the same ABC command proves all 13 equal in 3 s. That was a
diagnostic run outside the repository and is not a check of the project.
The limit lies inside the sign-off command, so the points stay undecided
there. Registering the blend as a carry-save pair could let the check
decide them, but it would add flops and power, so the design was not changed.
The gate-level testbench runs of section 7 exercise these bits on every
netlist.

The fourteenth point, ``u_spatial.product_pair[22]``, was a register that
synthesis left with its D input tied low and no reset, which the check
cannot decide. Bit 22 of the first product sum row is 0 for every window,
and release 1.2 no longer registers it. In the release runs R3 and R4 the
note of the ``rtl`` check reads::

   not a full proof: 13 of 19740 compare points rest on 20000 random cycles
   (u_temporal.out_data[10], u_temporal.out_data[11], u_temporal.out_data[12]
   and 10 more)

11. Display polarity
====================

CTRL.POLARITY is part of the RTL, the reference model, the testbench and the
bench cases from release 2.0, so the tests of section 11.1 are part of the
``ring`` run of every bench run. Release 1.3 (commit 2559bf4) added it as an
engineering change on release 1.2.2, with its RTL and test changes kept as
``eco/polarity_rtl.patch`` and ``eco/polarity_test.patch``, which make
applied to a copy of the frozen files in the build folder.

Sections 11.2 to 11.5 record the checks of that change as release 1.3 ran
them. Their make targets, the ECO's sign-off configuration and its scripts
are not in the mainline, because the frozen release 1.2.2 that they start
from is no longer built there. They remain at commit 2559bf4, from which
release 1.3 is built.

11.1 Testbench
--------------

CTRL.POLARITY is tested at the end of the ``ring`` run, so that the bench
keeps its twelve runs. ``ring_registers`` writes CTRL with every bit set and
now expects DL_RAW and POLARITY back (0x00000006). The four parts below
follow the shadow registers of section 6, in this order. Every output pixel
of a checked frame is compared, ``out_luma`` and ``out_rgb`` together.

.. table:: Polarity parts of the ring run

   ================ ======================================================== ==================
   part             stimulus                                                 checks
   ================ ======================================================== ==================
   full width       three frames of 1,024 x 8 at the minimum blanking,       frames 0 and 1
                    black-hot, white-hot, black-hot, each value written in   per pixel, frame 2
                    row 4 of the frame before. ``ring_rst_n`` at minimum     stops in mid-row,
                    length in row 4 of frame 0, then a read of CTRL in the   CTRL reads 0x5
                    first ring cycle after. RUN cleared with POLARITY 1 in   after the ring
                    the third output row of frame 2                          reset and 0x4 after
                                                                             the stop
   copy sweep       nine frames of 64 x 8 from a new RUN, frame 0 black-     every frame per
                    hot. Trial k = 1 to 8 writes the opposite of the last    pixel with the
                    value and drives ``sen_sof`` at falling edge L - 8 + k   polarity of the
                    after the write starts, where L is measured in the       rule, CTRL read
                    full-width part                                          back each time
   pix reset        RUN and POLARITY 1, ``pix_rst_n`` at minimum length in   CTRL reads 0 in
                    row 4 of a frame                                         the first ring
                                                                             cycle after
   case polarity    five frames of 32 x 16 from the model, white-hot, black- every pixel
                    hot, black-hot, white-hot, black-hot. The values of      against
                    frames 1 and 3 are written in row 1 of the frame         ``expect_out``,
                    before, ahead of its first pixel in the tone unit, and   DL_COUNT, STATUS,
                    those of frames 2 and 4 in row 14 of the frame before,   CTRL read back
                    while the tone unit sends it. The blanking after frame
                    2 is 220 cycles, so frame 3 is late
   ================ ======================================================== ==================

The sweep rests on two timings of the specification: ``out_valid`` is low
from the first edge after the one at which a CTRL write that clears RUN
takes effect, and the shadow copy is taken at the second edge after the one
that samples ``sen_sof``. With L the falling ``pix_clk`` edge, counted from
the start of the write at a falling ``ring_clk`` edge, at which
``out_valid`` is first seen low, the write takes effect at the rising edge
two before it, and a ``sen_sof`` driven at falling edge L - 4 is copied at
that same edge. Trial 4 is therefore the write in the cycle of the copy,
and must leave frame 4 with the old value. Trials 1 to 4 must act one frame
late and trials 5 to 8 at once. The ring clock keeps one phase to
``pix_clk`` in this run, so every write takes the same number of cycles. On
the RTL of release 1.3 L is 48.

The full-width frames bring each shadow copy as close to the tail of the
previous frame as the minimum blanking allows, and there the copy still
falls after the last pixel of that frame has left the tone unit. Only a
blanking below the minimum brings it inside the frame. The 220-cycle
blanking of case ``polarity`` does that, and the tone unit's own copy must
then keep the last pixels of frame 2 black-hot.

Case ``polarity`` comes from ``model/gen_cases.py``. Its ``polarity.hex``
gives CTRL.POLARITY for each frame, and the model sends 255 - v in place of
each luma v of a frame whose value is 1, at the palette address and on
``out_luma``.

11.2 Mutants and hand trials
----------------------------

In release 1.3, ``make polarity-function`` ran the sign-off command's
design, bench, coverage and mutant checks with the patched copy as the
project root (``signoff/kuban_isp_polarity.toml``). In the mainline these
checks are those of every sign-off run. On the patches applied to release
1.2.2 all twelve runs passed, coverage passed, and the draw caught 28 of 30
mutants and 19 of 20 in control logic. The survivors are 0, 5 and 90 of
section 8, as on release 1.2.2 itself. One mutant of the draw lies in the
new logic, mutant 13 at ``rtl/tonemap.sv:134``, the load condition of
``frame_polarity`` inverted, which the ``reset_ring`` run caught. The
``ring`` run takes 2.4 ms of simulated time. The whole sign-off run of the
ECO repeats these checks and adds the gate-level runs on the ECO's netlist.

The changes below were made by hand in a copy of the patched RTL, and the
``ring`` run was built and run on each. These trials are not part of the
project's checks.

.. table:: Hand trials of the polarity logic

   ======================================================== ===================================
   change                                                   ``ring`` run
   ======================================================== ===================================
   release RTL, without POLARITY                            fails: CTRL read-back
   a CTRL write in the copy cycle goes into the shadow      fails: sweep frame 4, pixel (0, 0)
   tone unit applies the shadow directly, without its copy  fails: case frame 2, last 11 pixels
   shadow copied in every cycle, not at the frame start     fails: sweep frame 1
   tone unit's copy loaded at every edge while RUN is 1     fails: case frame 2, last 10 pixels
   ======================================================== ===================================

11.3 Equivalence with POLARITY at 0
-----------------------------------

``make equiv-polarity`` and ``make equiv-polarity-fail`` belong to release
1.3 and are not in the mainline, which builds no frozen release beside the
design. In release 1.3, with POLARITY held at 0, the patched units were
proved equal at their outputs to those of the frozen release by the run of
section 9. ``make equiv-polarity`` reads the frozen RTL from git at
``FROZEN_COMMIT`` and the patched RTL from the patched copy, and runs
``eco/equiv_polarity.sh`` with ``formal/equiv_prep.tcl`` and
``formal/equiv.sby`` unchanged (``abc scorr`` then PDR, counterexamples on
z3). Each unit stands under a wrapper of the same name and ports on both
sides (``eco/equiv/frozen`` and ``eco/equiv/patched``).

.. table:: Units and conditions

   ==================== ====================================================================
   unit                 condition
   ==================== ====================================================================
   ``polarity_regs``    the frozen side has a ``cfg_polarity`` output tied to 0, so the
                        patched shadow copy is compared with 0 at every step. The miter
                        assumes that bit 2 of the write data is 0 while the address, as it
                        stands or as the last ``pix_clk`` edge took it, is CTRL
                        (``eco/equiv/polarity_regs.assume``). Every other write and every
                        read is free
   ``polarity_tonemap`` ``cfg_polarity`` of the patched unit tied to 0
   ``kuban_isp``        not proved. Its file may differ from the frozen one only in the
                        lines that name ``cfg_polarity``, apart from spacing
                        (``eco/equiv/wiring.txt``), so the net joins the two proved units
                        and nothing else
   ==================== ====================================================================

The other conditions are those of section 9. On release run R6 both
proofs passed, in 2 s each. ``make equiv-polarity-fail`` applies
``eco/polarity_wrong.patch``, which inverts the luma and the shadow copy at
POLARITY 0, to a copy of the patched RTL, and passes only if both proofs
fail. ``polarity_tonemap`` failed at step 2 on ``out_luma`` and
``polarity_regs`` at step 2 on ``cfg_polarity``, each within 3 s on R6. A copy whose top inverted the luma at the
palette input, tried by hand, failed the wiring rule.


11.4 Checks of the ECO's layout
-------------------------------

In release 1.3, ``make signoff`` builds the frozen release, runs the ECO
stage on its final database and runs the sign-off command and the project's
own checks on both. The own checks of the ECO (``make
polarity-own-checks``) are listed below. Each reads the ECO's files with
the frozen script, apart from the size check. These targets left the
mainline with the ECO stage, and release 2.0 runs the project's own checks
on its one layout.

.. table:: Own checks of the ECO

   ============================ ==================================================================
   target                       what it reads and holds
   ============================ ==================================================================
   ``polarity-check-trunk``     the ECO's database, ``scripts/check_trunk.tcl``
   ``polarity-check-slew``      the ECO's database and SPEFs, ``scripts/check_clock_slew.tcl``
   ``polarity-check-tm2``       the ECO's GDS, ``scripts/check_tm2_spacing.py``
   ``polarity-check-size``      the ECO's and the start database, ``scripts/check_size_polarity.tcl``
   ``polarity-idle-power``      the ECO's netlist and slow SPEF, the patched bench's runs
   ``polarity-scan-shift``      the ECO's netlist, every chain with its new length
   ``polarity-reset-x``         the patched synthesis
   ``equiv-polarity``           section 11.3, and its failing trial ``equiv-polarity-fail``
   ``polarity-frozen-fail``     the frozen-file check against release 1.2.1, which must fail
   ============================ ==================================================================

The frozen size check sorts placed cells by their names in the synthesized
netlist, and the ECO's cells carry the names of two syntheses and of the
ECO stage, so it cannot judge the ECO. ``scripts/check_size_polarity.tcl``
holds the ECO's placed count and its starting utilization to the same
figures (38,700 cells within 2%, 45% within half a point, from the start's
floorplan record and an unchanged core). Every cell that the ECO adds to
the start must be a register of the patched netlist, a copied gate of a
unit of that netlist, a clock leaf buffer or delay, a keep or margin
buffer, a repair or hold buffer or an antenna diode. ``make
polarity-check-size-fail`` adds one inverter of no such kind to a copy of
the ECO's database, and passes only if the check fails on that copy and
names the cell.

11.5 Goals of the ECO
---------------------

The sign-off configuration of the ECO in release 1.3 bounds three figures
of its frozen check. It is not in the mainline. Each bound is the count
that the patch's synthesis gives plus the allowances that trial T2
measured (``runs/t2_polarity_trial.rst``), as given in the table below.
The command leaves antenna diodes out of the added cells and counts each
removed net as rerouted. The four trunk nets are allowed for, because the
ECO routes them afresh and their shapes may change, and each stitched flop
brings two chain links.

.. table:: Derivation of the ECO's goals

   ================== ================================================================= =====
   goal               derivation                                                        bound
   ================== ================================================================= =====
   ``cells_added``    56 copied cells (53 gates and 3 registers), 3 clock leaf cells,   75
                      16 repair buffers (8 in the function repair with the 2 keep
                      buffers, 8 after extraction)
   ``cells_removed``  25 gates of the old cones and 7 start buffers inside them         32
   ``nets_rerouted``  53 new and 32 removed cone nets, 70 start nets whose pins         227
                      changed, 16 repair nets, 3 leaf nets, 4 trunk nets, 6 chain
                      links (2 for each new register), 43 neighbours (the larger of
                      T1's 43 and T2's 41)
   ================== ================================================================= =====

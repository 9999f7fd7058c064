.. ---------------------------------------------------------------------------
.. design_review.rst    Plan review findings and their fixes
.. ---------------------------------------------------------------------------

=====================
KUBAN-ISP plan review
=====================

1. Findings
===========

Before design work, concrete cases were worked through the plan with only
the requirements and the plan at hand, and a second reading of the plan
added R14 to R18. The table gives each failing case, its severity, the fix
now in the specification, and the test or check that covers it. Tests are
the testbench runs of doc/verification.rst, and layouts P1 to P5 and
sign-off runs S1 to S4 are those of runs/runs.rst. Where nothing covers a
finding, the table says so.

.. list-table:: Findings
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The windows lag by three rows and only sensor pixels move them, so the
       last rows of frame N leave during frame N + 1, the histogram gets about
       one idle cycle for its build, and the last 3,072 pixels are lost when
       the sensor stops.
     - high
     - ``sensor_if`` feeds three flush rows after the last row. The minimum
       vertical blanking is specified (section 2.2).
     - workload (minimum blanking), idle, size
   * - R2
     - After one write both toggles are 1. A pix reset clears the pix side's
       last-seen toggle, so the held write runs again. A ring reset clears the
       request toggle, which looks like a toggle.
     - high
     - Last-seen toggles load from the synchronisers while the other side is
       in reset and after a side's own reset. The pix side commits one cycle
       after detection, only while the ring is seen out of reset. Minimum reset
       length of 4 ``ring_clk`` cycles.
     - reset_pix, reset_ring, reset_both, reset_crossing
   * - R3
     - A short or long row shifts the history for two frames and a long row
       wraps the line buffers.
     - high
     - Every unit after ``sensor_if`` sees exactly the programmed geometry.
       Faulty frames are completed with zero pixels, with sticky status, and
       the next frame is unfiltered.
     - frame_err
   * - R4
     - A late start word at a frame start leaves the history one frame old
       for good.
     - high
     - The fetch stream is kept in step per pixel and realigned on start
       words (section 3.4).
     - stream (passes 2, 3 and 5)
   * - R5
     - With one list entry read ahead, a run of three adjacent defects or a
       row end followed by a row start leaves a defect uncorrected.
     - high
     - DL is read every cycle into a queue of at least three decoded entries.
     - ecc, workload, size
   * - R6
     - Nothing initialises HIST or the history, so frame 0 counts on random
       contents and a cut frame leaves its counts.
     - high
     - HIST is cleared when RUN rises and after a frame that ends without a
       build. The first frame after RUN or reset is unfiltered.
     - hist, reset_pix, reset_both
   * - R7
     - An 8 ns spatial stage leaves no room for wire and skew at the slow
       corner with derates.
     - high
     - About 6.5 ns of derated cell delay per stage.
     - sign-off slack check, S4 on P5: setup slack +1.394 ns in function
       mode at the slow corner with the aging derate
   * - R8
     - A registered ``dma_wr_ready`` cannot move a word in every cycle without
       sending one twice or losing one.
     - medium
     - ``dma_wr_ready`` drives the store FIFO pop and output load directly.
     - stream (store ready patterns of passes 1 and 4)
   * - R9
     - Stream FIFOs cannot refill within a row, and a 16-word FIFO covers less
       than a DRAM refresh.
     - medium
     - The DMA may stall 32 cycles per row period, the horizontal blanking is
       at least 32 cycles, and the FIFOs hold 40 words (R18).
     - stream (32-cycle pauses of pass 1)
   * - R10
     - Idle power has no margin once the always-on logic is counted.
     - medium
     - ``regs`` has its own gate, and the ``sensor_if`` counters are gated on
       sensor activity.
     - scripts/idle_power.tcl on P5 with the idle and workload runs: 3.2%
       (0.774 of 24.5 mW)
   * - R11
     - Four centre-pixel copies exceed the fanout limit of 8.
     - medium
     - Seven copies kept through synthesis.
     - sign-off electrical check, S4 on P5: worst fanout 6 of 8 at every
       corner. The netlist of P4 and P5 holds the seven copies (98 flops
       ``u_spatial.g_centre``)
   * - R12
     - SRAM input hold at the slow corner (up to 0.91 ns) is not budgeted.
     - medium
     - The macro clock pins are clocked 0.5 to 1.0 ns ahead of their units'
       flops.
     - clock tree stage of P5: advances of 0.631 to 0.846 ns on placed
       wires, 34 hold buffers on SRAM inputs. Hold slack in S4 is +0.116 ns
       at the slow corner and +0.050 ns at the fast corner. The advance on
       the routed tree is not measured
   * - R13
     - HIST runs past the core edge, and the core is off the row grid.
     - medium
     - Positions recomputed from the LEF sizes, core snapped to sites and
       rows.
     - scripts/check_floorplan.tcl on the stitched database of P5 (pass),
       and the macro items of S4
   * - R14
     - A pix reset alone while the DMA is mid-frame leaves the fetch stream
       offset, and consuming one word per pixel keeps it offset in every later
       frame.
     - high
     - At a frame start without a start word the unit discards words up to
       the next start word, which it holds for the next frame.
     - reset_pix, stream (pass 4)
   * - R15
     - With the last-seen toggle loaded for only two cycles after a pix reset,
       an odd number of accesses makes the last write run again.
     - high
     - Loaded for four cycles after the side's own reset, on both sides.
     - reset_crossing (a pix reset after an odd and after an even number of
       accesses)
   * - R16
     - A ring reset clears the held address and data while the pix side
       samples them, so a write can reach a mixed address.
     - high
     - The held words have no reset and change only when a transfer is
       launched.
     - none. The mixed value cannot appear in zero-delay simulation, so no
       test shows the fault or its fix
   * - R17
     - The acknowledge toggle can pass its synchroniser one cycle ahead of
       the pix reset state, so the ring reports success for a write never
       done.
     - high
     - The ring side takes an acknowledge one cycle after detection, only
       while the pix side is seen out of reset.
     - reset_crossing, for pix resets before the seventh byte. A false
       success for a later reset leaves the same value as a write done and
       then cleared, so that case is not told apart
   * - R18
     - A 32-word fetch FIFO with a registered ready and input register cannot
       cover a 32-cycle DMA pause.
     - medium
     - Both FIFOs hold 40 words.
     - stream (32-cycle pauses at the start, middle and end of a row in
       pass 1, a 33-cycle pause in pass 3)

2. Checked and found sound
==========================

The macro areas and the 45% utilization at 1.5:1, the pin counts in their
openings, the histogram forwarding depth and 20-bit counts, the tone table
word layout, the Hsiao (32,26) columns, the line-buffer alternation at widths
16 and 1,024, the clock-gate test enables, the chains by clock domain, the
port budgets counted from the mean clock arrival and the ring crossing bound
were worked through and held.

3. Findings of the power change
===============================

The plan to lower the sustained power for release 1.2 (bank clock gates,
operand holds in the spatial filter, a trim of the clock tree and power
recovery in the eco stage, with the testbench and its cases locked) was
reviewed in the same way before its RTL changes. The five findings below
were fixed in the plan. The release run R3 is the release run of release
1.2 (runs/runs.rst).

.. list-table:: Findings of the power change
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R19
     - A bank gate is an ``sg13g2_slgcp_1`` like the unit gates. The clock
       tree stage took every such cell for a trunk gate, so it would connect
       a bank gate to a trunk branch and fix it there. The bank is then
       clocked without its unit's gate, the double-width trunk runs to it,
       and the trunk check can still pass.
     - high
     - Gates are told apart by their clock net. Only the unit gates,
       clocked from ``pix_clk``, are trunk gates. Bank and stage gates are
       leaf gates, placed at the mean position of their registers with
       trees of their own, and hang from their unit gate on a balanced
       branch (doc/floorplan.rst section 8). ``check_trunk`` fails a bank
       gate on a trunk net.
     - ``make check-trunk-fail``: the trunk check fails on a copy of the
       layout with one bank gate moved onto its unit gate's trunk net, and
       passes on the layout itself. ``check_trunk`` on the release run R3:
       8 unit gates, 106 bank and stage gates, none on a trunk net
   * - R20
     - A trim of the leaf buffers judged against the 0.5 ns clock limit at
       the slow corner passes trees that break the 150 ps clock pin limit
       of the typical corner (118.6 ps on R2, met through the 0.20 ns sink
       aim at the slow corner). A shallower tree can also move an SRAM clock
       advance out of 0.5 to 1.0 ns.
     - medium
     - ``flow/clock_trim.tcl`` removes the dummy loads and sizes the last
       two buffer levels down only as far as every clock pin stays under
       0.15 ns at placement, for the 0.20 ns aim after routing. The stage
       stops if an SRAM clock advance leaves 0.55 to 0.95 ns.
     - the clock pin slew at the typical corner and the SRAM clock
       advances of the release run R3: 120.2 ps at the typical corner
       (limit 150 ps) and 0.658 to 0.935 ns
   * - R21
     - An operand hold keyed on the row or on the blanking holds real
       pixels, because input rows H and H + 1 produce output rows H - 2 and
       H - 1, and the first cycles of each horizontal blanking carry the
       right-edge clamp, the last line buffer write and the drain of the
       divide.
     - high
     - The 13 stage gates of ``u_spatial`` are keyed only on the marker
       chain ``mark_valid``. The window, the line buffers, the row, column
       and slot logic and the markers run on every unit edge
       (specification section 5.5).
     - workload and size runs of the locked testbench, and the proof of
       ``spatial`` against release 1.1
   * - R22
     - ``equiv`` and ``rtl`` compare the netlist of release 1.2 with its own
       RTL. Once a feedback multiplexer is removed, an enable stuck open
       reloads a held word on every gated edge, which neither check judges
       and the locked testbench may miss.
     - high
     - Each changed unit is proved against its release 1.1 RTL at its
       outputs by a sequential equivalence run (doc/verification.rst
       section 9), which ``make signoff`` runs. An enable counts as
       power-only only where its register keeps its load multiplexer.
     - ``make equiv-release`` in the release run R3 (four units proved,
       the longest, ``spatial``, in 214 s), and
       ``make equiv-release-fail``, in which a FIFO entry gate held open
       fails the proof of ``temporal`` and a settings gate held open fails
       the proof of ``spatial``
   * - R23
     - The release run of the plan could not pass. The record check holds
       power within 2% of the committed record, which the change moves by
       far more. Removing multiplexers takes the placed count below the
       size band, a pending row fails the release bars, and the two power
       targets, one for the standard cells and one for the whole block,
       disagree once the SRAMs' 5.71 mW is added.
     - high
     - The candidate build is recorded before the clean release run. The
       size estimate and its band are corrected for the cells removed and
       added. The power goal is bound only once a run meets it. The targets
       are 19.4 mW in standard cells and 25.1 mW in all, as the sign-off
       command reads them.
     - the verdicts of the release run R3: SIGNOFF PASS with the record
       and both power goals, the release bars, 38,707 cells in the band,
       every own check

4. Findings on release 1.1
==========================

Three findings of the review of release 1.1 (release run R2) are closed in
release 1.2.

.. list-table:: Findings on release 1.1
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R24
     - The integration notes gave the tables of layout P6, not those of the
       release build, so the clock insertion delays, the power and static
       drop per rail and the port timing that the top reads came from
       another layout.
     - medium
     - ``make views`` writes these figures with ``flow/views_table.tcl``
       from the build that it runs on, into a file that says it is
       generated, and doc/integration.rst section 13 takes them from the
       release run.
     - ``make views`` and ``make views-check`` in the release run R3, which
       wrote the table of doc/integration.rst section 13 and passed at
       every mode and corner
   * - R25
     - The strict antenna probe on R2 read ratios of 250 and 231 at the
       tonemap SRAM's address inputs, whose nets ran 180 to 225 um on
       Metal2 from the pin edge. OpenROAD's checker reads those pins from
       the SRAM's LEF at up to 189 of 200, so its repair left them.
     - medium
     - After the first detailed route, every SRAM input whose routed Metal2
       piece from the pin is over 80 um gets an ``sg13g2_buf_2`` at the pin
       edge, and the changed nets are routed again
       (``flow/detail_route.tcl``).
     - the probe on a copy of R2: ``A_ADDR[4]``, ``A_ADDR[5]``,
       ``A_ADDR[1]`` and ``A_WEN`` went from 190, 162, 177 and 187 um of
       Metal2 to 0.7, 1.1, 14.8 and 2.8 um, and their ratios from 250, 231,
       215 and 201 to 62, 71 and under 20. The probe on the GDS of
       candidate C2, whose layout R3 repeats: two gates at 205.6 and
       205.4, none over 220 (R2: six over 200, highest 251.1)
   * - R26
     - The README said that the netlist is proved against the RTL, but the
       ``rtl`` check notes that 14 of its 19,758 compare points
       (``u_temporal.out_data[10]`` and 13 more) rest on 20,000 random
       cycles.
     - medium
     - ``u_spatial.product_pair[22]``, a register that synthesis left with
       its D input tied low and no reset, is no longer registered. The 13
       points ``u_temporal.out_data[1]`` to ``[13]`` stay undecided because
       the check's own ABC step stops at 3,000 conflicts, inside the
       sign-off command. They are listed as a weakness with that reason
       (doc/verification.rst section 10).
     - the note of the ``rtl`` check in the release run R3: 13 of 19,740
       compare points on random cycles, the 13 of the temporal blend

5. Findings on release 1.2
==========================

Two findings on release 1.2 (release run R3) are closed in release 1.2.1.

.. list-table:: Findings on release 1.2
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R27
     - The flow wrote the fast corner's parasitics with 0.786 of the
       extracted capacitance, not the 0.88 of the specification (section
       9). ``adjust_rc`` scales the extraction as it was made, not the
       figures of the previous ``adjust_rc``, and the stage gave the fast
       factor relative to the slow one (0.88 / 1.12). The eco stage's hold
       repair at the fast corner, the final report, the clock slew check
       at the fast corner and the hand-off fast SPEF and Liberty views read
       that file since layout P6. On R3 the fast views put the mean
       ``pix_clk`` arrival at 0.962 ns, against 0.992 ns in the sign-off
       command, which extracts on its own and was not affected.
     - medium
     - ``flow/extract.tcl`` gives each corner its own factor, and
       ``flow/spef_scale.tcl`` sums the capacitance of every net of each
       written file against the extraction and stops the stage beyond
       0.1%.
     - the scale check on R3's files, which fails the fast one (0.7857)
       and passes the slow one (1.1200); both extractions of the release
       run R4 read 1.1200 and 0.8800, and its fast views put the mean
       ``pix_clk`` arrival at 0.991 ns, against 0.992 ns in the sign-off
       command
   * - R28
     - The integration notes of release 1.2 still gave the pin map, the
       supply pins, the clock figures, the worst slacks, the black-box
       results and the scan chains of layout P6 and sign-off run S5.
       Release 1.2 shrank the die, so every pin had moved (``sen_data``
       from 824.88 to 819.00 um), the supply lines end at 2,319.48 um, not
       2,338.20 um, VSS has 20 core straps, not 21, and scan chain 6 holds
       824 registers, not 825. The notes also named two Liberty revisions
       as the likely cause of the fast corner's later clock arrival in the
       sign-off command, where the cause was R27.
     - medium
     - The tables are those of the release run R4 and name it; the pin
       map names ``kuban_isp_pins.txt`` as the file to read. The cause of
       the fast corner's difference is given as measured.
     - the pin map, LEF abstract, sign-off report, black-box check logs
       and scan shift check of R4, from which the tables of
       doc/integration.rst sections 2, 4, 5, 6, 7 and 11 were copied

6. Findings on release 1.2.1
============================

Five findings on release 1.2.1 (release run R4) are closed in release
1.2.2.

.. list-table:: Findings on release 1.2.1
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R29
     - Every flow stage read the constraints before the wires, so the
       sign-off helper chose the port reference register on unannotated
       timing. On R4 it chose ``u_temporal.u_fetch_fifo.entry[295]``,
       0.126 ns later at the slow corner than the register chosen with the
       extracted wires. The flow timed input setup pessimistically and
       input hold and output setup optimistically by that much, and the
       eco stage repaired against those figures (final report +0.705 ns of
       setup slack, hand-off files +0.831 ns).
     - medium
     - The cts, global_route, eco and report stages read the constraints
       after the estimated or extracted wires. The final report lists the
       reference register of each clock with its arrival and the mean at
       each corner.
     - R4's final database read both ways (+0.705 and +0.831 ns), and the
       reference register table of the final report of release run R5
   * - R30
     - ``flow/views_sdc.tcl`` chose the hand-off reference register with
       both corners loaded in one session, where the fast mean
       ``pix_clk`` arrival read 1.009 ns against 0.991 ns alone.
     - low
     - Each corner's register is chosen in a session of its own, and the
       hand-off SDC holds one register for each corner, selected by
       ``SIGNOFF_ROLE``. On R4's layout the slow choice stays
       (``u_spatial.g_hold[1].hold[9]``) and the typical and fast choices
       change, for ``ring_clk`` to the registers that the sign-off command
       chooses (``u_ring_node.pkt_body[20]`` and ``u_ring_node.rx_pass``).
     - the reference files and the black-box check of release run R5 at
       every mode and corner
   * - R31
     - Mutant 101 (``list_end`` inverted in ``counts_load``, the enable of
       the DL_COUNT bank gate) survived, because no run read DL_COUNT while
       a list ran or after RUN fell in the middle of one, although both
       reads are legal.
     - medium
     - doc/interface.rst specifies DL_COUNT in both cases (the counts of the
       last list that ran to its end), and the ``ecc`` run reads it at the
       middle row of every frame and around a stop in mid-list.
     - the ``ecc`` run on a hand-mutated copy of the RTL (six mismatches)
       and the mutant draw of the sign-off command, which marks 101 caught
   * - R32
     - LB3's SRAM clock pin read 0.238 ns at the slow corner, against the
       0.20 ns sink aim, at the end of 1,089 um of wire from a branch
       buffer beside its unit's gate. Six of the eleven SRAM branches run
       over 600 um.
     - low
     - A branch longer than 600 um gets a second ``sg13g2_buf_8`` halfway
       along (doc/floorplan.rst section 8), and the final report names the
       worst SRAM clock pin against the aim.
     - the SRAM clock table of the final report of release run R5
   * - R33
     - The sign-off configuration gave ``scan_in*`` and ``scan_out*`` 4.0 ns
       in every mode, while the constraints give 40% of each chain clock's
       period: 20 ns in shift mode, and 20 ns for chain 7 on ``ring_clk``
       in function mode. The command's budget check was kinder than the
       constraints.
     - low
     - The configuration gives the scan ports ``input_pct`` and
       ``output_pct`` of 40% of their clock's period in every mode.
     - the ``sdc`` check of release run R5 in both modes

7. Findings on the display polarity ECO
=======================================

The plan for release 1.3, CTRL.POLARITY added as an engineering change on
the routed database of release 1.2.2, was reviewed before the change was
made. The function held in every case worked through. Five faults were
found in the implementation plan, and each is fixed in the ECO stage or
its sign-off configuration. The trials T1 and T2
(``runs/t1_polarity_trial.rst``, ``runs/t2_polarity_trial.rst``) and the
release run R6 (``runs/r6_release.rst``) show each fix.

.. list-table:: Findings on the display polarity ECO
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The router of an ECO rewrites nets it was not asked to route. On
       the stand-in trial on release 1.2.1's database, the detailed route
       of the antenna round put 200 to 310 um of three trunk nets below
       Metal4 and dropped the ``pix_clk`` segment from its pin, and the
       trunk and clock slew checks failed.
     - high
     - The route, postroute and antenna steps take the wires off the four
       trunk nets and route them again with their rule before each
       detailed route, as the frozen eco stage does. The report step
       compares each net's connections in the extracted SPEF with its
       pins.
     - check_trunk and check_clock_slew on the ECO database: both pass on
       T2 and R6 (worst clock network pin 0.283 ns at the slow corner)
   * - E2
     - A new flop on its unit gate's own net is clocked about 0.7 ns before
       the ``out_luma`` registers that it feeds through one gate, so hold
       misses on all eight bits and on its scan link in shift mode.
     - high
     - New flops hang on new leaf buffers beside them, on a leaf net of
       their unit's register tree, within the 0.12 ns balance step of the
       unit's mean. Hold is repaired in function and shift mode.
     - T2 and R6: the three new flops at -0.056, -0.056 and -0.053 ns
       from their unit's mean; the sign-off command's hold slack +0.103 ns
       in both modes at the fast corner, and every mode and corner of the
       ECO without a setup or hold miss
   * - E3
     - The polarity register's Q, its feedback multiplexer and a scan link
       can exceed the fanout limit of 8, and reset and scan-enable nets
       that gain pins can too. Slew repair alone leaves such nets.
     - medium
     - Slew, capacitance and fanout are repaired on every new net and
       every net that gains a pin, on estimated wires and again on the
       extracted wires after routing.
     - T2 and R6: the sign-off command's electrical check, 19 of 19
       items
   * - E4
     - The plan froze release 1.2.2 before it existed, while the [frozen]
       start and the equivalence at POLARITY 0 need a commit to build and
       read.
     - medium
     - Release 1.2.2 was cut first (commit cff71d2). ``make
       polarity-frozen`` stops when the frozen files differ from it, and
       the equivalence reads the frozen RTL from that commit.
     - R6: the frozen check against the rebuilt database of release
       1.2.2, ``make polarity-frozen`` (and its failing trial against
       release 1.2.1) and ``make equiv-polarity`` naming cff71d2
   * - E5
     - Goals taken from the patch's synthesis alone are missed, because the
       frozen check counts every net whose shapes differ as rerouted and
       counts repair and hold buffers as added cells.
     - medium
     - Each goal is the synthesis count plus stated allowances, measured
       on the trials T1 and T2, and is bound only after them: at most 75
       cells added, 32 removed and 227 nets rerouted
       (``runs/t2_polarity_trial.rst`` section 7).
     - the goals of the release run R6: 75, 32 and 224 (candidate C4
       the same)

8. Findings on the 125 MHz speed grade
======================================

The plan for release 2.0, one layout closed with ``pix_clk`` at 125 MHz and
signed off both as the 125 MHz grade and as the 100 MHz grade, was reviewed
before its design work, with the released specification, constraints and
run records and the kit's SRAM Liberty at hand. The frame timing, the port
budget shares, the crossing bound, the histogram loop, IR drop and the idle
ratio held. Four faults were found, and the plan was fixed. They are
numbered S1 to S4, which here name findings and not the sign-off runs of
section 1. Trial H1 (``runs/h1_trial.rst``) and candidate C5, the first
build with the advance bounds of specification section 9, show the fixes,
and release run R7 (``runs/r7_release.rst``) confirms them.

.. list-table:: Findings on the 125 MHz speed grade
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - HIST's clock-to-DOUT at the slow corner is 7.46 ns, 8.14 ns with the
       late derate, and DL's 7.30 ns. With the read data register's setup
       and 0.3 ns of uncertainty, and with the share of the advance that
       the clock network derates take, HIST's read needs 1.11 ns of advance
       over its read data registers and DL's 0.87 ns, against the 0.55 to
       0.95 ns of release 1.3. On H1 with that window, HIST read at
       -0.327 ns and DL at -0.218 ns at global route, while HIST's port B
       write data from ``forward_newer`` had only +0.397 ns, so HIST cannot
       be clocked earlier by the 0.33 ns that its read lacks.
     - high
     - Each macro has a least advance against its own read data
       registers, from its read path, and a most advance against its
       unit's registers, from its input paths and the hold of its read
       data at the fast corner (specification section 9). HIST's read data
       registers hang on a capture branch of their own, delayed to the
       least advance of 1.20 ns while HIST stays within 1.10 ns of its
       unit, and the histogram increment is timed from that branch. The
       clock trim and the final report fail a macro outside its bounds.
     - H1 after the change, on extracted wires: HIST read +0.471 ns, DL
       read +0.226 ns, HIST write data +0.837 ns, histogram increment
       +0.934 ns. The SRAM clock table of C5's final report: HIST's read
       data registers 1.451 ns behind the macro (least 1.20 ns) with HIST
       1.058 ns ahead of its unit (most 1.10 ns), DL 1.034 ns (least
       1.00 ns), every macro within its bounds, and the reads of HIST, DL
       and TT at +0.457, +0.226 and +0.277 ns. Release run R7: the 125 MHz
       grade passes with +0.221 ns of setup at the slow corner, and the
       same SRAM table holds (HIST's read data registers 1.480 ns behind
       the macro, HIST 1.048 ns ahead of its unit, DL 1.047 ns)
   * - S2
     - The floorplan sizes the core from the synthesised area at 45%, so
       every register added for timing grows the die and moves the pins.
       Keeping release 1.3's core instead raises the starting utilization
       by 0.1 point per 3,480 um2 (about 70 flops), so the floorplan and
       size checks fail. A pipeline register on the spatial weight select,
       about 430 flops, is about 21,000 um2.
     - high
     - The core stays sized from the synthesised area at 45%, 1.5:1, long
       side east-west. The die may grow with the netlist only within the
       die-area goal of 3,703,000 um2, which leaves about 25,000 um2 of
       synthesised area over release 1.3. The pin order and the edge of
       every pin stay, and the size band is derived again from the 2.0
       synthesis (specification section 10.5).
     - H1 needed no RTL change. ``scripts/check_floorplan.tcl`` passes on
       its stitched database, and ``scripts/check_size.tcl`` on its final
       database: 38,970 cells in the band of 38,220 to 39,780, starting
       utilization 44.99%, die 3,647,416 um2 against the goal of
       3,703,000 um2. C5 has the same die and 38,951 cells. R7: 39,034
       cells, the die-area goal passes in both grades, and its LEF holds
       release 1.3's 132 pins in the same order and on the same edges, the
       north pins and east edge 0.48 um further east
       (``runs/r7_release.rst`` section 5)
   * - S3
     - Release 1.2.2 draws 17.84 mW in the standard cells, 1.56 mW under
       the goal of 19.4 mW at 100 MHz and about 1.95 mW under the scaled
       goal at 125 MHz. A register loaded with every pixel costs about
       3 uW (``u_spatial.product_mid``: 227 flops, 0.672 mW), so a
       430-flop stage takes most of the headroom before any upsizing. The
       scaled total goal, 25.1 x 1.25 = 31.375 mW, had been rounded up to
       31.4 mW.
     - high
     - The goals of the 125 MHz grade are 24.25 mW in the standard cells
       and 31.37 mW in all, and the 100 MHz grade keeps 19.4 and 25.1 mW
       on the 2.0 layout. Each timing change is charged with its cells and
       power against the headroom of both grades on the trial layout, and
       fixes that add no register clocked with every pixel come first.
     - H1 closed without an RTL change, so no register was added, and the
       store FIFO fix tried on it (163 placed cells, no flop) was not
       taken. R7: 22.30 and 29.44 mW at 125 MHz against 24.25 and
       31.37 mW, 17.89 and 23.61 mW at 100 MHz against 19.4 and 25.1 mW,
       0.04 mW over release 1.3 at 100 MHz (``runs/r7_release.rst``
       sections 3 and 6)
   * - S4
     - ``make equiv-release`` proved ``temporal``, ``defect``,
       ``histogram`` and ``spatial`` against release 1.1 and fails on a
       changed unit that it does not list. POLARITY in the mainline
       changes ``tonemap``, ``regs`` and the top, and a pipeline register
       would move the spatial outputs by a cycle, so the check would fail
       or be dropped, and with it the cover for an enable held open (R22).
     - medium
     - The run is based on release 1.3, the commit of release 1.2.2
       (cff71d2) with the polarity patch of 2559bf4, and lists every unit
       that release 2.0 changes in ``formal/release_units.txt`` (the top's
       wiring, ``temporal``, ``defect``, ``histogram``, ``spatial``,
       ``tonemap`` and ``regs``). A unit that gains cycles is compared with
       its reference outputs delayed by those cycles, and both failing
       trials with an enable held open are kept.
     - ``make equiv-release`` on the RTL of release 2.0: seven units
       proved against release 1.3, the longest ``spatial`` in 252 s.
       ``make equiv-release-fail``: the FIFO entry gate held open fails
       ``temporal`` after 97 s and the weight gate held open fails
       ``spatial`` after 130 s. R7 repeats both: seven units proved
       (``spatial`` in 180 s), the trials fail after 59 and 100 s

9. Findings on release 2.1
==========================

The plan for release 2.1 moves every store FIFO register that a pop
reaches behind a select driven by ``dma_wr_ready``, so that the port's
path no longer runs through the pop decode, and closes the checks that
release 2.0 left unrun. It was reviewed before its design work with the
released temporal unit, runs H1, C5, C6, R3 and R7, the equivalence and
ecc guard targets, the size check, the synthesis script and both locked
limits at hand. The depth and drop rule under the change, reset, clear,
scan, hold on the shortened path, idle power and the proof's run time
held. Five faults were found, and the plan was fixed. Trial H2 and
candidate C7 (``runs/c7_candidate.rst``) show the fixes, and release run
R8 (``runs/r8_release.rst``) confirms them.

.. list-table:: Findings on release 2.1
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The class runs from ``dma_wr_ready`` to every register that a pop
       reaches. Besides the 17 head bits, the pop feeds ``dma_wr_valid``,
       the fill count and both indexes, 19 flops, which would keep the
       old decode if only the head moved behind the select. A state for
       ready high that assumes a pop wraps the count from 0 to 63 whenever
       the FIFO is empty and ready is high, which is every blanking.
     - high
     - All 36 registers take one of two next states, both worked out from
       registers, and ``dma_wr_ready`` selects between them at their
       inputs. The state for ready high is the next state with the pop
       equal to ``dma_wr_valid`` (``rtl/temporal_store_fifo.sv``,
       specification section 3.4).
     - The class by register group (``flow/path_classes.tcl``): on C7's
       extracted wires head +1.211, head valid +1.259, count +1.220,
       write index +1.266 and read index +1.515 ns, against +0.012 ns for
       the head on C6. The locked stream case passes on the RTL and the
       netlists. ``make equiv-release`` proves ``temporal`` against release
       2.0, and the trial in which bit 0 of the count takes the wrong
       state fails (``runs/c7_candidate.rst``). Release run R8 builds
       the same database again and repeats every figure
       (``runs/r8_release.rst`` section 3)
   * - F2
     - A registered ready as fallback: with ready low every third cycle,
       as in the stream case's first pass, a port register that acts on
       the last cycle's ready moves on after a 0 although its word was not
       taken, and stays after the next 1, so one word is lost and another
       repeated. The locked bench compares store words exactly. Any form
       that keeps the protocol loads the port register from the live
       ready, which is the first fix's path.
     - high
     - No registered ready. The fallback is physical (the state registers
       and the ready buffer tree at the DMA opening of the south row, the
       port buffer sized), and after three well-founded attempts a miss
       would be listed.
     - The stream case passes on the RTL (``bench``) and on the
       netlists (``gatesim``) of C7. No fallback was needed: the class met
       its target of +0.40 ns on the first build with the hold repair kept
       off the ready tree (H2 had missed it through that repair)
   * - F3
     - On C5 the worst setup of the 125 MHz grade by sign-off was
       +0.241 ns on an internal path while the DMA path read about
       +0.60 ns. Once the DMA path is fixed that class binds, and builds
       have moved single paths by 0.376 ns, so a target of "not below
       +0.221 ns" would be decided by chance.
     - medium
     - Both grades must pass whole. The class that binds after the fix is
       named with its figures on C5, C6 and R7, and a fall below
       +0.221 ns is explained in the run record.
     - C7 passes both grades whole. Its worst setup by sign-off at
       125 MHz is +0.277 ns on the TT read, which the flow reads at
       +0.267 ns on C7, +0.275 ns on C6 and R7 and +0.277 ns on C5. The
       flow's worst class is the spatial weight select at +0.138 ns
       (C6 and R7 +0.200, C5 +0.193 ns). R8 passes both grades whole
       with the same figures
   * - F4
     - ``runs/signoff.csv`` holds +1.221 ns for the 100 MHz grade, set by
       this path, and the record's tolerance is 2% of the period (0.2 ns).
       A fix that meets the target moves it to at least +1.61 ns, so a
       release run without a new record fails its ``record`` check.
     - medium
     - A candidate is recorded with ``--record`` in both grades and the
       record is committed before the release run.
     - C7 recorded with ``--record`` in both grades (100 MHz setup
       +2.277 ns against +1.221 ns), committed in 21de33c before release
       run R8, whose ``record`` check passes in both grades (22 of 22
       items)
   * - F5
     - Synthesis clears the keep attribute only on the top's own
       instances, so a select module kept below ``temporal`` would stay a
       module of its own in the final netlist. The size check matches the
       placed ``u_temporal.*`` names to the synthesised netlist and finds
       none for it (C5 failed on one unmatched cell), and a FIFO module
       shared by both FIFOs is counted once but placed twice.
     - medium
     - The select module is mapped apart from its unit (``MAP_APART``)
       and flattened before the netlist is written, so no hierarchy
       reaches the final netlist. Only the store FIFO changes: the fetch
       FIFO keeps ``temporal_fifo``. A netlist query shows the structure.
     - ``make select-query STAGE=final`` on C7: all 36 registers
       behind a ``sg13g2_mux2`` selected from the port through one to
       three buffers, and the same query fails on C6. ``check_size``
       passes on C7 and R8 (38,895 cells)

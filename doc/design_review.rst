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

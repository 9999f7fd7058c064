.. ---------------------------------------------------------------------------
.. specification.rst    KUBAN-ISP block specification
.. ---------------------------------------------------------------------------

=========================
KUBAN-ISP specification
=========================

1. Design
=========

KUBAN-ISP is the thermal image pipeline of the camera SoC. It takes one
14-bit pixel per cycle from a 1024 x 768 microbolometer sensor and sends one
24-bit RGB pixel per cycle with its 8-bit luma. It is one flat block, top
module ``kuban_isp``, on IHP SG13G2 with the kit's standard cells and ten of
the kit's SRAM macros. The pixel logic runs on ``pix_clk``. One layout
serves two speed grades (section 5.6), with ``pix_clk`` at 125 MHz for a
120 Hz readout of the sensor and at 100 MHz for a 60 Hz readout.
Configuration, table loading and status use an 8-bit daisy-chained register
ring on ``ring_clk`` at 20 MHz, asynchronous to ``pix_clk``.

The pixel path runs west to east through seven units.

.. table:: Pixel path

   ==== ============== =================================================== ===============
   step unit           function                                            memories
   ==== ============== =================================================== ===============
   1    ``sensor_if``  input registers, counters, frame checks, flush      none
   2    ``defect``     3 x 3 window, SEC-DED defect list, replacement      LB0, LB1, DL
   3    ``spatial``    5 x 5 range-weighted filter, normalizing divide     LB2 to LB5
   4    ``temporal``   recursive filter on the history frame and its store 40-word FIFOs
   5    ``histogram``  1,024-bin histogram, plateau clip, table build      HIST
   6    ``tonemap``    table lookup with interpolation to 8-bit luma       TT
   7    ``palette``    256-entry lookup to 24-bit RGB, output registers    PAL
   ==== ============== =================================================== ===============

Beside the path stand ``ring_node`` (ring_clk domain) and ``regs``
(register file, table access and status, pix_clk domain). Every macro, clock
gate and synchroniser sits behind a wrapper (``sram_*``, ``clock_gate``,
``reset_sync``, ``sync_2ff``).

The spatial window size is the parameter ``SPATIAL_SIZE`` of ``kuban_isp``,
3 or 5. Size 5 is the product and needs all six line buffers. Size 3 leaves
out LB4 and LB5. The block is built at size 5. Release 1.3 holds about
38,700 standard cells as placed beside the ten macros (section 10.4), and
the count of release 2.0 is derived in section 10.5.

2. Frames and timing
====================

2.1 Geometry
------------

The frame width W and height H are programmed in the FRAME register. W is
even, from 16 to 1024, and H is from 8 to 768. Pixel (x, y) has the raster
address y x 1024 + x, which is the form used by the defect list.

Within a line the sensor delivers one pixel in every cycle, with
``sen_valid`` high from the first pixel to the pixel marked by ``sen_eol``.
``sen_sof`` marks pixel (0, 0). Every unit after ``sensor_if`` sees exactly
W pixels in each row on consecutive cycles, and exactly the programmed
number of rows (section 3.1).

2.2 Blanking
------------

The horizontal blanking, from the cycle after ``sen_eol`` to the next
pixel, must be at least 32 cycles. The vertical blanking, from the cycle
after the last pixel of row H - 1 to the next ``sen_sof``, must be at least

   V\ :sub:`min` = max(3 x (W + 32) + 64, 2240) cycles.

The first term covers the three flush rows that ``sensor_if`` feeds after
the last row (section 3.1), each of W pixels after 32 idle cycles. The
second covers the table build. The last pixel of a frame reaches the
histogram about one pipeline latency after the last flush row. The first
pixel of the next frame reaches it F rows (section 3.1) plus the same
latency after ``sen_sof``, because the windows lag by F rows. The build takes
2 x 1,024 cycles plus its pipeline, so the next ``sen_sof`` must follow the
end of the flush by at least 2,048 + 128 - 3 x (W + 32) cycles, which the
second term gives with 64 cycles to spare at W = 16. At full width the flush
alone (3,168 cycles, 3 x 1,056) is longer than the build, and V\ :sub:`min` is 3,232
cycles, well inside the sensor's blanking at either frame rate (section 2.4).
After a frame error the blanking counts from the end of the completion
(section 3.1), which ``sensor_if`` feeds at one pixel per cycle with 32 idle
cycles before each row.

2.3 Throughput and order
------------------------

The block sends one output pixel in every cycle of each output row, W
consecutive cycles from the pixel marked ``out_sof`` or the first pixel of a
row to the pixel marked ``out_eol``. Pixels leave in raster order. The
latency from ``sen_*`` to ``out_*`` is F rows (section 3.1) plus a fixed
number of cycles, and no test depends on that number.

2.4 Frame rates
---------------

The sensor is read at 60 Hz with ``pix_clk`` at 100 MHz, or at 120 Hz with
``pix_clk`` at 125 MHz. At 60 Hz a frame lasts 1,666,667 cycles, of which
about 880,000 carry no pixel. The 120 Hz readout uses the timing in the
following table.

.. table:: Readout at 120 Hz

   ======================== ==========================================
   figure                   value
   ======================== ==========================================
   ``pix_clk``              125 MHz (8.0 ns)
   row                      1,248 cycles, 224 of them blanking
   frame                    834 rows, 66 of them blanking
   blanking rows            82,368 cycles
   frame period             1,040,832 cycles (8.327 ms)
   frame rate               120.1 Hz
   ======================== ==========================================

Counted as in section 2.2, the vertical blanking is 82,592 cycles, since it
includes the blanking of the last row. Both blankings lie far above the
minimum of 32 cycles a row and 3,232 cycles a frame, so every unit runs the
same cycles at either rate.

3. Units
========

3.1 Sensor interface
--------------------

The ``sen_*`` ports enter registers on the ungated clock. While CTRL.RUN is
0 the sensor is ignored. Once RUN is 1, ``sensor_if`` waits for
``sen_sof``, starts a frame at that pixel, loads the shadow registers
(section 4.4) and counts columns and rows.

A row is complete when its W-th pixel arrives. A row whose W-th pixel
lacks ``sen_eol`` but is followed by blanking is accepted as complete. The following cases are
frame errors. Each sets its STATUS bit, makes ``sensor_if`` ignore the
sensor until the next ``sen_sof``, and completes the frame with border
pixels of value 0: the rest of the current row at one pixel per cycle, and
each remaining row after 32 idle cycles. The frame's end is then marked as
errored (``err`` with ``eof``), which makes the next frame unfiltered in the
temporal unit.

.. table:: Frame errors

   ==================== ========================================================== ===============
   STATUS bit           case                                                       completion from
   ==================== ========================================================== ===============
   LINE_SHORT           ``sen_eol`` before column W - 1, or ``sen_valid`` low       next column
                        within a row
   LINE_LONG            a pixel after column W - 1 without ``sen_eol`` in between   next row
   SOF_EARLY            ``sen_sof`` before row H - 1 is complete                    current column, or in the
                                                                                    blanking the next row,
                                                                                    32 idle cycles after the
                                                                                    row before or at
                                                                                    ``sen_sof`` if later
   ==================== ========================================================== ===============

After the frame's last row, ``sensor_if`` feeds F = 1 + (SPATIAL_SIZE - 1) / 2
flush rows (3 for size 5), each of W pixels of value 0 after 32 idle cycles,
so that the last rows leave the windows. A pixel that arrives after row
H - 1 and before the next ``sen_sof`` sets ROW_EXTRA, once for each such
pixel, and is ignored. A long last row sets LINE_LONG without ``err``, since
every pixel of the frame was received, and its own pixels past column W - 1
do not set ROW_EXTRA. After a frame error the sensor is ignored up to the
next ``sen_sof`` without ROW_EXTRA. A ``sen_sof`` that arrives during
completion or flush sets SOF_IGNORED and is ignored with its frame, without
ROW_EXTRA. Pixels before the first ``sen_sof`` after RUN rises are ignored
without ROW_EXTRA. Where a ``sen_sof`` follows the W-th pixel of a row
before row H - 1 without ``sen_eol``, the error is SOF_EARLY alone, and
after row H - 1 it is SOF_IGNORED alone.

The output stream of ``sensor_if`` carries H + F rows. ``eof`` marks the
last pixel of row H - 1 and ``err`` is valid with it.

3.2 Defect replacement
----------------------

The unit holds rows y - 1 and y - 2 of its input in LB0 and LB1 and forms
the 3 x 3 window centred on (x, y - 1), so it emits row r - 1 while it
receives row r. It emits H + (SPATIAL_SIZE - 1) / 2 rows, the last of which
are border rows whose values do not matter. Window pixels outside the frame
take the value of the nearest pixel in the frame (coordinates clamped to
0..W - 1 and 0..H - 1). The window holds the uncorrected input pixels.

**List entries.** DL holds up to 1,024 entries, of which DL_SIZE.COUNT are
used. Each 32-bit word holds 26 data bits and 6 check bits.

.. table:: Defect list word

   ======= ======== =========================================
   bits    field    meaning
   ======= ======== =========================================
   19:0    ADDR     raster address y x 1024 + x
   25:20   PATTERN  which neighbours replace the pixel
   31:26   CHECK    check bits c0 (bit 26) to c5 (bit 31)
   ======= ======== =========================================

**SEC-DED code.** The code is the odd-weight-column code of SEPS Computer
System Low Cost Study, Appendix C, "The Parity Check Matrix", extended to
26 data bits. Its parity check matrix has six rows. Data bit i has the
column given below, with row j as bit j. Bits 0 to 19 take the twenty
weight-3 columns in increasing order and bits 20 to 25 the six weight-5
columns in increasing order. Check bit cj has the unit column of row j.

.. table:: Data columns (hexadecimal)

   ======== == == == == == == == == == == == == == == == == == == == == == == == == == ==
   bit      0  1  2  3  4  5  6  7  8  9  10 11 12 13 14 15 16 17 18 19 20 21 22 23 24 25
   column   07 0B 0D 0E 13 15 16 19 1A 1C 23 25 26 29 2A 2C 31 32 34 38 1F 2F 37 3B 3D 3E
   ======== == == == == == == == == == == == == == == == == == == == == == == == == == ==

Every row holds fifteen data bits. As in the reference, each check bit gives
odd parity over its own field: cj is the inverse of the exclusive OR of the
data bits whose column has bit j set. The row masks over data bits 25:0 are
0x1F12CB7, 0x2F2555B, 0x3749A6D, 0x3B8E38E, 0x3DF03F0 and 0x3EFFC00 for
rows 0 to 5.

On a read, syndrome bit sj is 1 where the field of row j (cj and its data
bits) has even parity. A zero syndrome is a good word. A syndrome of odd
weight is a single error: the data bit whose column equals it is inverted,
or, for a unit column, the check bit was wrong and the data is used as
read. A syndrome of even weight other than zero is uncorrectable. An
all-zero word therefore reads as uncorrectable.

A ring write to DL encodes its 26 low bits, unless CTRL.DL_RAW is 1, in
which case all 32 bits are written as given. A ring read returns the stored
word unchanged.

**List processing.** At each frame start the unit reads entries 0 to
COUNT - 1 in order, one per cycle while the queued entries and the reads in
flight are fewer than five. A skipped entry frees its place when it is
checked. Each entry is decoded. A corrected entry is used and counted. An
uncorrectable entry is skipped and counted. An entry whose ADDR is not
above the ADDR of the last entry used in the frame (the last entry not
skipped, whether or not it replaced a pixel) is skipped and counted as an
order error. An entry that is out of order and corrected counts both as
corrected and as an order error. The entry at the head of the queue is compared in
every cycle with the raster address of the next centre pixel. An equal
entry replaces that pixel and is removed. A lower entry (a column at or
beyond W, for example) is removed without effect, one per cycle, so a list
must not hold more than 8 such entries in a row. An entry beyond the frame
waits. Every entry, used or not, takes one read cycle. Between two used
entries of one row the list may therefore hold no more other entries than
there are pixels between them, and at most 16 between the last used entry
of one row and the first of the next. DL_COUNT keeps its value while RUN is
0 and is cleared only by reset. A frame that starts before the list is
exhausted restarts the list, and the counts of the cut frame are not
latched. After the frame's last centre pixel the rest of the list is read and
checked, and the three counts of the frame are latched into DL_COUNT when
the list is exhausted.

**Replacement.** PATTERN selects the good neighbours G of the centre pixel.

.. table:: Pattern code

   ====== ==================================================================
   bits   meaning
   ====== ==================================================================
   0      left (x - 1, y) is bad
   1      right (x + 1, y) is bad
   2      up (x, y - 1) is bad
   3      down (x, y + 1) is bad
   5:4    diagonals used: 0 none, 1 all four, 2 up-left and down-right,
          3 up-right and down-left
   ====== ==================================================================

With n = \|G\| and S the sum of their values, the pixel becomes
floor((2 x S + n) / (2 x n)), which is the mean rounded half up. With n = 0
it is passed unchanged. At the frame edge a clamped neighbour is the pixel
itself or another neighbour, so the list marks it bad.

3.3 Spatial filter
------------------

The unit holds four rows in LB2 to LB5 and forms the 5 x 5 window of its
input centred two rows back, with the same clamping as the defect window.
It emits exactly H rows. With c the centre pixel and n\ :sub:`k` the 24
neighbours:

- d\ :sub:`k` = \|n\ :sub:`k` - c\|, idx\ :sub:`k` = min(d\ :sub:`k` >> SP_SHIFT, 7)
- w\ :sub:`k` = SP_WEIGHT field idx\ :sub:`k` (bits 4 idx + 3 to 4 idx),
  and the centre weight w\ :sub:`c` = field 0
- P = w\ :sub:`c` c + sum of w\ :sub:`k` n\ :sub:`k` (23 bits),
  T = w\ :sub:`c` + sum of w\ :sub:`k` (9 bits)
- the output is floor((P + floor(T / 2)) / T), and c where T = 0.

The quotient is at most 16,383, so it fits 14 bits. The reset weights are 0,
so the filter passes its input until weights are programmed.

3.4 Temporal filter
-------------------

The unit keeps the fetch stream (history in) and the store stream (history
out) in step with its pixels, one word each per pixel. A history word h is
16 bits in 14.2 fixed point. For the pixel c (14 bits), cq = 4 c and

- d = cq - h (signed), idx = min(\|d\| >> TF_SHIFT, 7),
  k = TF_ALPHA field idx + 1 (1 to 16)
- filtered: new = h + floor((k d + 8) / 16), which lies between h and cq
- unfiltered: new = cq.

The store word is new, and the output pixel is floor(new / 4). The reset
value of TF_ALPHA is all ones (k = 16), which gives new = cq.

**Frame filtering.** A frame is filtered unless it is the first frame after
RUN rises or after reset, the previous frame ended with ``err``, a store
word of the previous frame was dropped, or its first pixel did not find a
start-of-frame word.

**Fetch stream.** The fetch FIFO holds 40 words. ``dma_rd_ready`` is low
while RUN is 0. While RUN is 1 it is high while the FIFO has room for every
word that can be in flight. At the frame's
first pixel the word at the head must carry ``dma_rd_sof``. If it does, it
is taken for that pixel.

- If the head word lacks the marker (FETCH_SOF_MISSING), the frame is not
  filtered and the unit discards words until one with ``dma_rd_sof`` reaches
  the head, which it holds there for the next frame's first pixel.
- If the FIFO is empty (FETCH_UNDERRUN), the frame's start word is late. The
  pixel passes unfiltered and starts a debt, and the first word to arrive
  must be that start word. It is discarded for pixel (0, 0) with the debt
  rule below, and the frame continues in step, so its later pixels are
  filtered once the debt is paid. The late start word must arrive before
  the frame's last pixel. A start word that arrives after it belongs to the
  next frame and is held for it. A pixel present in the cycle of that
  discard passes unfiltered with FETCH_UNDERRUN, like any pixel whose word
  is still owed. If that first word lacks the marker, the
  case is FETCH_SOF_MISSING as above.

At any later pixel of an aligned frame:

- a head word without the marker is taken for the pixel;
- a head word with the marker (FETCH_SOF_UNEXPECTED) is held for the next
  frame, and the rest of the frame passes unfiltered;
- an empty FIFO (FETCH_UNDERRUN) makes the pixel pass unfiltered and adds
  one to a debt. While the debt is above zero, each arriving word without
  the marker is discarded and lowers it, and a pixel present in that cycle
  passes unfiltered with the debt unchanged, so a row that falls behind
  catches up in its blanking. A word with the marker is never discarded by
  the debt, except the late start word of pixel (0, 0), and the debt clears
  at each frame start. The debt discards words as they reach the head of
  the FIFO, so the words behind a held start word are kept.

From RUN rising the unit searches, so words without the marker are
discarded up to the first start word.

The DMA may leave the fetch stream empty for at most 32 cycles in any
W + 32 consecutive cycles. With at least 32 cycles of horizontal
blanking, the 40-word FIFO then never runs empty.

**Store stream.** Every pixel of every frame gives one store word, the first
with ``dma_wr_sof``. ``dma_wr_ready`` feeds the store FIFO's pop and the
output register's load directly, so a word moves in every cycle in which
``dma_wr_valid`` and ``dma_wr_ready`` are both high. Every register that a
pop changes (the head, which is the port register, ``dma_wr_valid``, the
fill count and both indexes, 36 flops) takes one of two next states, both
worked out from registers, and ``dma_wr_ready`` selects between them at the
register inputs. The state for ready high pops only a valid head, so an
empty FIFO keeps its count under a held ready. The store FIFO holds 40
words. A word that finds it full is dropped (STORE_OVERFLOW), and the next
frame is not filtered. The DMA may hold ``dma_wr_ready`` low for at most 32
cycles in any W + 32 consecutive cycles.

3.5 Histogram and table build
-----------------------------

Each pixel p of a counted frame adds one to bin b = floor(p / 16) of HIST,
whose 20-bit counts cannot overflow (W x H is at most 786,432). Pixel n
reads its bin at edge n, registers the read data at edge n + 1 and writes
the incremented count at edge n + 2. The write data passes a forwarding mux
and a 20-bit incrementer in that one cycle. A pixel whose bin was written by
one of the two pixels before it takes the newer of their counts, so runs of
one bin, alternating bins and A, B, A sequences all count exactly.

After the last pixel of a counted frame the build runs for about 2,060
cycles in two passes over bins 0 to 1,023. With PLATEAU the plateau and
c'\ :sub:`b` = min(count\ :sub:`b`, PLATEAU), the first pass sums
T = sum of c'\ :sub:`b`. The second forms S\ :sub:`b` = sum of
c'\ :sub:`i` for i < b, writes the tone table and clears each bin. The
table entries are

- e(b) = floor(255 x S\ :sub:`b` / T) for b = 0 to 1,024, so e(0) = 0 and
  e(1024) = 255;
- where T = 0, the linear table e(b) = floor(b / 4) for b < 1,024 and
  e(1024) = 255.

TT word b holds e(b) in bits 7:0 and e(b + 1) in bits 15:8. The plateau
used is the one latched at the frame's first pixel in the histogram.

HIST is cleared through its write port, in 1,024 cycles, when RUN rises and
from the first pixel of a late frame. No clear follows the end of a late
frame. The build takes 2,061 cycles from the frame's last pixel to a valid
table. A first ``sen_sof`` at least 1,024 - F x (W + 32) cycles after RUN
rises (F flush rows, section 3.1) is in time, and an earlier one can make
that frame late. A late frame restarts the clear from bin 0, and a build whose clipped sum T
is 0 still clears every bin but writes no table. The histogram is idle when it is
neither clearing nor building. A frame whose first pixel arrives while the
histogram is not idle sets HIST_LATE and is not counted. A build that is
running then is abandoned, so the tone table is linear for that frame and
for every frame until the next completed build, and the clear starts.

3.6 Tone map
------------

The unit latches at each frame's first pixel whether the histogram holds a
complete table (``table_valid``). With p the 14-bit pixel, b = floor(p / 16)
and f = p mod 16, the luma is

   floor((e(b) x (16 - f) + e(b + 1) x f + 8) / 16)

with e from TT, or from the linear table of section 3.5 where no complete
table is held. The table is linear from RUN rising until the first build
completes.

A frame whose copy of CTRL.POLARITY is 1 is shown black-hot: the unit sends
255 - v in place of every luma v of that frame. The unit latches the shadow
copy of POLARITY (section 4.4) at its own first pixel of the frame, beside
``table_valid``, so that every pixel of a frame has one polarity wherever
the shadow copy falls. The inversion is taken ahead of the unit's output
register, so no gate is added between that register and the address pins
of PAL.

3.7 Palette
-----------

PAL holds 256 entries of 24 bits. The output ``out_rgb`` is PAL[luma], with
red in bits 23:16, green in 15:8 and blue in 7:0, and ``out_luma`` is the
luma, both as the tone unit sends it. A black-hot frame therefore shows
PAL[255 - v] with luma 255 - v, from the palette as loaded. Table access
over the ring reads and writes PAL at the address given, never inverted.
Every ``out_*`` port is driven from a register.

4. Register ring
================

4.1 Packets
-----------

The ring carries 7-byte packets on ``ring_in_data`` with ``ring_in_valid``
high for each byte, in consecutive ``ring_clk`` cycles. A gap before the
seventh byte discards the partial packet. The ring master keeps at most one
packet in the ring and sends the next only after the last one has returned.

.. table:: Packet bytes

   ====== ================================================================
   byte   content
   ====== ================================================================
   0      header: HOP in 7:4, READ in 3, STATUS in 2:1, bit 0 is 0
   1, 2   register address, bits 15:8 then 7:0
   3 - 6  data, bits 31:24 first
   ====== ================================================================

STATUS is 0 (not taken), 1 (done), 2 (error) or 3 (not used). A node takes
a packet whose HOP is 0 and STATUS is 0. Any other packet with STATUS 0 is
passed on with HOP one lower, and a taken packet is passed on unchanged. A
passed packet leaves two cycles after it arrives. A taken packet is held
while its access crosses to ``pix_clk`` and back, and then leaves as seven
bytes with STATUS set and, for a read, the read data in bytes 3 to 6. A
packet that arrives while the node holds one is discarded. An access is
done, refused or unmapped. Refused and unmapped accesses return STATUS 2
and change nothing.

4.2 Crossing
------------

The ring side holds the address, the command and the write data, and
changes a request toggle. The pix side answers with held read data, an error
flag and an acknowledge toggle. Both toggles, and each side's reset state,
pass a ``sync_2ff`` on the receiving side. The held words have no reset and
change only when a new transfer is launched, so a reset never alters a word
that the other side may be sampling.

- While a side sees the other in reset, and for four cycles after its own
  reset ends, it loads its last-seen toggle from its synchroniser, so a reset
  never looks like a toggle.
- The pix side carries out a request one cycle after it detects the toggle,
  and only while it sees the ring side out of reset.
- The ring side takes an acknowledge one cycle after it detects the toggle,
  and only while it sees the pix side out of reset. A held request whose pix
  side is seen in reset is answered with STATUS 2.

An access is therefore carried out at most once. One caught by a pix reset
is answered with STATUS 2. The reset clears the registers, so a register
write done before it has no lasting effect, but a DL or PAL write may
already be in the macro, so the master repeats a table write answered with
STATUS 2. One caught by a ring reset gets no answer, and can still be carried
out up to four ``pix_clk`` cycles after the reset is asserted, before the pix
side sees it.

The node takes part in the ring from the second ``ring_clk`` edge after
``ring_rst_n`` rises. A packet for the node whose first byte arrives with
the release is still taken, but a packet to be passed on whose first byte
arrives with the release is dropped, and after a reset in mid-packet the node skips
bytes up to the next idle cycle. Every packet that arrives while the node
holds one is discarded, whether it is for the node or not.

4.3 Access latency
------------------

An access takes the seven bytes in, about four ``ring_clk`` cycles for the
crossing and back, and the seven bytes out, about 20 ``ring_clk`` cycles.

4.4 Shadow registers
--------------------

SP_WEIGHT, SP_SHIFT, TF_ALPHA, TF_SHIFT, PLATEAU and CTRL.POLARITY are
copied into shadow registers when ``sensor_if`` starts a frame, and each
unit latches the shadow values at the first pixel of each frame that it
receives. The copy is taken at the second ``pix_clk`` edge after the edge
that samples ``sen_sof``. A write takes effect at one ``pix_clk`` edge, and
a write whose edge is the copy edge takes effect one frame later. FRAME,
DL_SIZE, DL and PAL can be written only while RUN is 0, and are used as
they stand.

5. Clocks, resets and modes
===========================

5.1 Clocks
----------

The two clocks are asynchronous. In function mode ``pix_clk`` has a period
of 8.0 ns in the 125 MHz grade and 10.0 ns in the 100 MHz grade (section
5.6), and ``ring_clk`` has 50 ns in both. Every crossing has
``set_max_delay -ignore_clock_latency`` of one function-mode ``pix_clk``
period of the grade, in both modes, and ``set_false_path -hold``.

5.2 Resets
----------

``pix_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through a two-stage ``reset_sync`` in their own domain. A reset of one
domain clears that domain only.

.. table:: Resets

   ============== ================================ =======================================
   reset          minimum low time                 while low
   ============== ================================ =======================================
   ``pix_rst_n``  4 ``ring_clk`` cycles (200 ns)   ``dma_rd_ready``, ``dma_wr_valid`` and
                                                   ``out_valid`` low, sensor and DMA input
                                                   ignored, registers at reset values
   ``ring_rst_n`` 4 ``ring_clk`` cycles (200 ns)   ``ring_out_valid`` low, ring input
                                                   ignored
   ============== ================================ =======================================

The length lets the other domain's two-stage synchroniser see the reset
with one cycle to spare at its slower clock. After a pix reset RUN is 0, so
the pipeline stays stopped until the ring sets it, and POLARITY is 0 in
CTRL, in its shadow and in the tone unit, so the block restarts white-hot.
After a ring reset the pixel pipeline runs on with its registers as they
were, POLARITY included. DL and PAL keep their contents through either
reset and are undefined only after power-up.

5.3 Run and stop
----------------

CTRL.RUN starts and stops the pipeline. A rising RUN clears HIST, makes the
tone table linear and marks the next frame unfiltered. A falling RUN stops
every unit at once: pixels in flight and FIFO words are dropped, the output
and store streams stop, and the units return to their reset state except
for the tables in DL, PAL and TT. ``out_valid`` is low from the first edge
after the one at which the write takes effect. The tone unit's copy of
POLARITY is cleared with its pipeline, while CTRL.POLARITY keeps the value
written with RUN 0, so the first frame after RUN rises again takes the
polarity that CTRL holds at its frame start. STATUS and the registers keep
their values when RUN falls. A DMA that goes on with its fetch frame after
RUN falls can set FETCH_SOF_MISSING and FETCH_UNDERRUN in the first frame
after RUN rises.

5.4 Modes
---------

.. table:: Modes

   ========= ========= ========== ==============================
   mode      pix_clk   ring_clk   case analysis
   ========= ========= ========== ==============================
   ``func``  8.0 ns or 50 ns      scan_mode 0, scan_en 0
             10.0 ns
   ``shift`` 50 ns     50 ns      scan_mode 1, scan_en 1
   ========= ========= ========== ==============================

Scan shift runs at 20 MHz in both grades.

Full scan uses eight chains. Chains 0 to 6 hold ``pix_clk`` registers and
chain 7 the ``ring_clk`` registers, so no chain crosses a domain. In scan
mode the reset synchronisers are bypassed and the reset pins act directly.
The clock gates are ``sg13g2_slgcp_1`` with the test enable on ``scan_en``.

5.5 Clock gating
----------------

The clock is gated at two levels. Each ``pix_clk`` unit has one unit gate
(``u_gate``), clocked from the ungated ``pix_clk`` and open while a pixel,
a table operation or a register access is in the unit and for the cycles
that it needs to drain. Only the input capture registers and the unit gate
enables run on the ungated clock. ``regs`` opens its gate only for a ring
access, a status event or the shadow copy. With the sensor stopped and the
clocks running, only the clock trunk, the input registers, the unit gate
enables and the ring domain toggle.

Below the unit gate, register banks that load rarely have a bank gate of
their own, and the stages of the spatial filter after the window have stage
gates. Both are ``clock_gate`` wrappers clocked from the unit's gated clock,
with the test enable on ``scan_en``. The enable of a bank gate is the load
condition that the bank had in release 1.1, so the bank loads on the same
edges as before and its feedback multiplexer is removed. An enable stuck
open is therefore a functional fault in every gated bank, and the
sequential equivalence proof of doc/verification.rst section 9 covers it.
An enable counts as power-only only where its register keeps its load
multiplexer. The bank gates are listed in the following table, in
which ``list_restart`` is ``!run | frame_sof``.

.. table:: Bank gates

   =================== ====================================== ======= =========================== ================================
   unit                registers                              flops   gate                        enable
   =================== ====================================== ======= =========================== ================================
   ``u_temporal``      ``u_fetch_fifo`` and ``u_store_fifo``, 17 each ``g_entry[i].u_entry_gate`` ``push && write_index == i``
                       39 entries each (``g_entry[i].value``)
   ``u_temporal``      ``alpha``, ``shift``                   32 + 4  ``u_alpha_gate``            ``run && in_valid && in_sof``
   ``u_temporal``      ``debt``                               20      ``u_debt_gate``             ``!run ||
                                                                                                  (pixel_valid && pixel_sof) ||
                                                                                                  debt_up || debt_down``
   ``u_spatial``       ``weight_setting``, ``shift_setting``  32 + 4  ``u_weight_gate``           ``run && in_valid && in_sof``
   ``u_histogram``     ``plateau``                            20      ``u_plateau_gate``          ``frame_first``
   ``u_defect.u_list`` ``g_slot[0..4].value``                 26 each ``g_slot[i].u_slot_gate``   ``pop | fill_in_place``
   ``u_defect.u_list`` ``read_ptr``                           11      ``u_pointer_gate``          ``list_restart | dl_read``
   ``u_defect.u_list`` ``last_addr``                          20      ``u_last_gate``             ``!list_restart & push``
   ``u_defect.u_list`` ``count_corrected``                    11      ``u_corrected_gate``        ``list_restart |
                                                                                                  (read_3 & entry_corrected)``
   ``u_defect.u_list`` ``count_uncorrectable``                11      ``u_uncorrectable_gate``    ``list_restart |
                                                                                                  (read_3 & entry_uncorrectable)``
   ``u_defect.u_list`` ``count_order``                        10      ``u_order_gate``            ``list_restart | order_error``
   ``u_defect.u_list`` ``dl_counts``                          32      ``u_counts_gate``           ``run & active & list_end``
   =================== ====================================== ======= =========================== ================================

The 93 bank gates clock 1,663 flops, 1,326 of them in the FIFO entries. The other enable registers keep their multiplexers, for the
reasons below.

- ``regs`` gains nothing, because its unit gate is closed in 99.95% of
  the sustained cycles. The write enable of its settings is also decoded
  from the request words held by the ring side.
- ``ring_node`` has no unit gate, and its enable registers draw about
  0.03 mW.
- The pass registers of the histogram's table build load in 21 to 43% of
  the workload cycles, too often for a gate to pay.
- Banks that load with every pixel, and banks of fewer than 8 flops, would
  save less than their gate costs.

The 13 stage gates of ``u_spatial`` hold the operands of each stage still
while no pixel is in it. Stage k loads the data of a pixel on the edge
after ``mark_valid[k - 1]`` is 1, and is read only while ``mark_valid[k]``
is 1, so its gate is opened by ``mark_valid[k - 1]`` alone. The stages and
their gates are listed in the following table.

.. table:: Stage gates of u_spatial

   ====== ================================== ==================================================== =====================
   stage  gate                               registers                                            enable
   ====== ================================== ==================================================== =====================
   1      ``u_centre_gate``                  centre copies (``g_centre[*].copy``)                 ``mark_valid[0]``
   2      ``u_difference_gate``              differences of the weighting units, centre bypass    ``mark_valid[1]``
   3      ``u_index_gate``                   weight indices of the weighting units, centre bypass ``mark_valid[2]``
   4      ``u_product_gate``                 ``product_mid``, ``weight_mid``, centre bypass       ``mark_valid[3]``
   5      ``u_pair_gate``                    ``pair_sum``, ``pair_carry``, ``weight_total``,      ``mark_valid[4]``
                                             centre bypass
   6      ``u_numerator_gate``               ``numerator``, ``divisor``, ``divisor3``, centre     ``mark_valid[5]``
                                             bypass, zero flag
   7 - 13 ``u_divide.g_step[k].u_step_gate`` divide step k, centre bypass, zero flag              ``mark_valid[k - 1]``
   ====== ================================== ==================================================== =====================

The stage gates clock 1,314 flops. Their enables never use the row, the
column or the blanking. The window shift, the line buffers, the row, column
and slot logic and the markers run on every edge of the unit clock, because
the first cycles of each horizontal blanking carry the right-edge clamp, the
last line buffer write and the drain of the divide, and input rows H and
H + 1 produce output rows H - 2 and H - 1. Between pixels a stage keeps the
operands of its last pixel, where release 1.1 loaded unwritten line buffer
words, so the stage registers of the two releases are equal only while
``mark_valid[k]`` is 1. The outputs of the unit are equal to those of
release 1.1 in every cycle.

Every SRAM is enabled only for a real access, with the enables below.

.. table:: SRAM enables

   ============ =====================================================
   macro        enable
   ============ =====================================================
   LB0          ``in_valid``
   LB1          ``lb_read | lb1_write_2``
   DL           ``tbl_req | list_read``
   LB2 to LB5   ``lb_enable``
   HIST, port A read on ``accept`` and in passes 1 and 2 of the build
   HIST, port B write on ``s2_write``
   TT           ``tt_write | (s1_valid & frame_table)``
   PAL          ``tbl_req | in_valid``
   ============ =====================================================

The spatial line buffers are also read in the top rows of the frame, where
``row_select`` discards the words. Those reads stay, because leaving them
out would key the enable on the row.

The unit gates are trunk gates. The bank and stage gates are leaf gates of
their unit's tree, placed by the clock tree stage at the mean position of
their registers (doc/floorplan.rst section 8).

5.6 Speed grades
----------------

The block is implemented once, closed with ``pix_clk`` at 125 MHz, and that
layout is signed off as two speed grades. A camera that reads the sensor at
120 Hz runs ``pix_clk`` at 125 MHz, and one that reads it at 60 Hz runs it
at 100 MHz from the same GDS. The function, the ring clock, the scan shift
clock and the grade rules of section 9 are the same in both grades.

The constraints take the grade from the variable ``SPEED_GRADE`` (125 or
100), given in Tcl or in the environment. The SDCs of the two grades differ
only in the ``pix_clk`` period of function mode, the budgets of the
``pix_clk`` ports and the crossing bound. Each port budget keeps its share
of the cycle, counts from the mean clock arrival at the registers and holds
in both modes. Each scan port leaves 40% of its chain clock's period outside
the block in each mode. The figures of the two grades are given in the
following table.

.. table:: Figures of the speed grades

   =============================================== ================= =================
   figure                                          125 MHz           100 MHz
   =============================================== ================= =================
   ``pix_clk`` period, function mode               8.0 ns            10.0 ns
   ``sen_*`` input budget (40%)                    3.2 ns            4.0 ns
   ``dma_*`` budget each way (50%)                 4.0 ns            5.0 ns
   ``out_*`` output budget (45%)                   3.6 ns            4.5 ns
   ``ring_*`` budget each way, on ``ring_clk``     20 ns             20 ns
   ``scan_in[6:0]``, ``scan_out[6:0]``, function   3.2 ns            4.0 ns
   ``scan_in[6:0]``, ``scan_out[6:0]``, shift      20 ns             20 ns
   ``scan_in[7]``, ``scan_out[7]``, both modes     20 ns             20 ns
   crossing bound                                  8.0 ns            10.0 ns
   sign-off configuration                          ``kuban_isp_125`` ``kuban_isp``
   =============================================== ================= =================

6. Memories
===========

Every memory is a kit macro behind a wrapper that ties A_DLY to 1, ties the
BIST inputs inactive and registers the read data in a flop beside the
macro, so read data is usable two cycles after its address.

.. table:: Memories

   ========= ================================== =================================== =======================
   name      macro                              use                                 access
   ========= ================================== =================================== =======================
   LB0, LB1  RM_IHPSG13_1P_512x32_c2_bm_bist    defect window rows y - 1, y - 2     read on even columns,
                                                                                    write on odd
   LB2 - LB5 RM_IHPSG13_1P_512x32_c2_bm_bist    spatial window rows y - 1 to y - 4  read on even columns,
                                                                                    write on odd
   DL        RM_IHPSG13_1P_1024x32_c2_bm_bist   defect list                         one read per cycle
   HIST      RM_IHPSG13_2P_1024x32_c2_bm_bist   20-bit bin counts                   read on A, write on B
   TT        RM_IHPSG13_1P_1024x16_c2_bm_bist   tone table                          one read or one write
   PAL       RM_IHPSG13_1P_256x32_c2_bm_bist    palette, 24 bits used               one read
   ========= ================================== =================================== =======================

A line buffer word k holds pixel 2k in bits 15:0 and pixel 2k + 1 in bits
31:16, each zero-extended from 14 bits. The buffer is read at column 2k and
written at column 2k + 1, so a single-port macro serves one pixel per cycle.

7. Unit interfaces
==================

Every ``pix_clk`` unit has the inputs ``clk`` (ungated ``pix_clk``),
``rst_n`` (synchronised ``pix_rst_n``), ``scan_en``, ``run`` and
``run_toggle``. ``run`` is CTRL.RUN as registered by ``regs``, and
``run_toggle`` is high for one cycle, the first cycle in which ``run`` has
its new value. While ``run`` is 0 a unit clears its state at each clock
edge, and every unit gate enable includes ``run_toggle`` so that the clear
is clocked.

A pixel stream has ``valid``, ``sof`` (pixel (0, 0)), ``eol`` (last pixel
of each row), ``eof`` (last pixel of row H - 1), ``err`` (with ``eof``: the
frame was completed after an error) and ``data``. The streams out of
``sensor_if`` and ``defect`` carry the extra rows of sections 3.1 and 3.2,
and ``eof`` still marks row H - 1.

.. table:: Unit ports beside the common ones

   ============= ========================================================================
   unit          ports
   ============= ========================================================================
   sensor_if     in: ``cfg_width[10:0]``, ``cfg_height[9:0]``, ``sen_*``;
                 out: stream ``out_*`` (14 bits), ``frame_start``, ``evt_line_short``,
                 ``evt_line_long``, ``evt_row_extra``, ``evt_sof_early``,
                 ``evt_sof_ignored``
   defect        in: ``cfg_width``, ``cfg_height``, ``cfg_dl_count[10:0]``, stream
                 ``in_*``, ``tbl_req``, ``tbl_write``, ``tbl_raw``, ``tbl_addr[9:0]``,
                 ``tbl_wdata[31:0]``; out: stream ``out_*``, ``tbl_done``,
                 ``tbl_rdata[31:0]``, ``dl_counts[31:0]``, ``evt_dl_corrected``,
                 ``evt_dl_uncorrectable``, ``evt_dl_order``
   spatial       parameter ``SPATIAL_SIZE``; in: ``cfg_width``, ``cfg_height``,
                 ``cfg_weight[31:0]``, ``cfg_shift[3:0]``, stream ``in_*``; out: stream
                 ``out_*``
   temporal      in: ``cfg_alpha[31:0]``, ``cfg_shift[3:0]``, stream ``in_*``,
                 ``dma_rd_data[15:0]``, ``dma_rd_valid``, ``dma_rd_sof``,
                 ``dma_wr_ready``; out: ``out_valid``, ``out_sof``, ``out_eol``,
                 ``out_eof``, ``out_data[13:0]``, ``dma_rd_ready``,
                 ``dma_wr_data[15:0]``, ``dma_wr_valid``, ``dma_wr_sof``,
                 ``evt_fetch_underrun``, ``evt_fetch_sof_unexpected``,
                 ``evt_fetch_sof_missing``, ``evt_store_overflow``
   histogram     in: ``cfg_plateau[19:0]``, ``in_valid``, ``in_sof``, ``in_eof``,
                 ``in_data[13:0]``; out: ``tt_write``, ``tt_addr[9:0]``,
                 ``tt_wdata[15:0]``, ``table_valid``, ``evt_hist_late``
   tonemap       in: ``in_valid``, ``in_sof``, ``in_eol``, ``in_data[13:0]``,
                 ``tt_write``, ``tt_addr``, ``tt_wdata``, ``table_valid``,
                 ``cfg_polarity``; out: ``out_valid``, ``out_sof``, ``out_eol``,
                 ``out_luma[7:0]``
   palette       in: ``in_valid``, ``in_sof``, ``in_eol``, ``in_luma[7:0]``,
                 ``tbl_req``, ``tbl_write``, ``tbl_addr[7:0]``, ``tbl_wdata[23:0]``;
                 out: ``out_valid``, ``out_sof``, ``out_eol``, ``out_luma[7:0]``,
                 ``out_rgb[23:0]``, ``tbl_done``, ``tbl_rdata[23:0]``
   regs          in: ``req_toggle``, ``req_write``, ``req_addr[15:0]``,
                 ``req_wdata[31:0]``, ``ring_alive``, ``frame_start``, ``evt[12:0]``,
                 ``dl_counts``, DL and PAL ``tbl_done`` and ``tbl_rdata``; out:
                 ``ack_toggle``, ``ack_error``, ``ack_rdata[31:0]``, ``pix_alive``,
                 ``run``, ``run_toggle``, every ``cfg_*``, DL and PAL ``tbl_*`` requests
   ring_node     clock ``ring_clk``; in: ``ring_in_*``, ``ack_toggle``, ``ack_error``,
                 ``ack_rdata``, ``pix_alive``; out: ``ring_out_*``, ``req_toggle``,
                 ``req_write``, ``req_addr``, ``req_wdata``, ``ring_alive``
   ============= ========================================================================

``evt_*`` are one-cycle pulses from registers. ``evt[12:0]`` of ``regs``
carries them in STATUS bit order (doc/interface.rst). A table access is a
one-cycle ``tbl_req`` with its command, address and data, answered by a
one-cycle ``tbl_done`` with read data. ``regs`` issues it only while RUN is
0. ``ring_alive`` and ``pix_alive`` are registers that are 0 in reset and 1
from the first clock edge after it.

8. Floorplan
============

The core is a rectangle of 1.5:1 with the long side east-west, sized so that
the synthesised cells and the ten macros fill 45% of it. The SRAMs stand in
two rows along the north and south core edges, the north row in R0 and the
south row mirrored (MX), so that each macro's pins on its bottom edge face
the central band. The channels between macros are 40 um. The sensor pins
are on the west edge and the output pins on the east edge, in the band
between the rows. The DMA and ``pix_clk`` pins are in an opening of the
south row between LB5 and HIST, and the ring and scan pins in an opening of
the north row between LB3 and TT. Signals route on Metal1 to Metal5. The
sizes are derived in doc/floorplan.rst.

Release 2.0 keeps these rules, the pin order and the edge of every pin of
release 1.3. Its core is sized from its own synthesis, so the outline can
grow with the netlist, within the die-area goal of 3,703,000 um2. The 2.0
synthesis is 24 cells larger than release 1.3's, so the core is one site
(0.48 um) wider. The outlines are compared below.

.. table:: Outline of release 2.0 against release 1.3

   ============ ====================== ====================== ==============
   release      core (um)              die (um)               die area (um2)
   ============ ====================== ====================== ==============
   1.3          2,284.32 x 1,523.34    2,324.64 x 1,568.70    3,646,663
   2.0          2,284.80 x 1,523.34    2,325.12 x 1,568.70    3,647,416
   ============ ====================== ====================== ==============

The west and south pins keep their places, and the north pins and the east
edge move 0.48 um east (doc/integration.rst section 2).

9. Timing budget
================

The slow corner (1.08 V, 125 C) carries 5% OCV, a 4% aging derate on cell
delays, macros included (late cell derate 1.092), 0.3 ns setup and 0.05 ns
hold uncertainty, in both speed grades. The SRAMs bind. With the late
derate, HIST's clock-to-output at the slow corner is longer than the
8.0 ns period of the 125 MHz grade. Every SRAM output therefore enters a
flop beside its pin with no logic between, and each macro is clocked ahead
of those read data registers (below).

The pipeline stages were planned for the 10 ns period with about 6.5 ns of
derated cell delay each, which keeps 1.5 ns for wire and skew after
clock-to-output, setup and uncertainty. At 8.0 ns the same allowances leave
about 4.5 ns. A stage that does not fit is shortened in the RTL only from a
path in a placed or routed report at 8.0 ns, and the output latency may
change by whole cycles (section 2.3).

The centre pixel of the spatial window is registered in seven copies, six
feeding four weighting units each and one for the divide bypass, so that no
copy drives more than eight pins. The divide takes two quotient bits a
stage. The histogram increment, from the registered read data through the
forwarding mux and incrementer to the write port, is one cycle and carries
the aging derate in both grades. No multicycle path is set on it.

The SRAM inputs need up to 1.0 ns of hold at the slow corner, so every
macro is clocked at least 0.55 ns ahead of the mean of its unit's registers.
Release 1.3 kept every macro between 0.55 and 0.95 ns. At 8.0 ns the reads
of HIST, DL and TT need more, so each macro has a least advance, counted
against the mean clock arrival of its own read data registers, and a most
advance, counted against the mean of its unit's registers. Both are read on
late arrivals at the slow corner, as the final report reads them.

The read path sets the least advance. A read closes when the advance that
the check sees is at least 1.092 times the clock-to-DOUT, plus the
register's setup (about 0.31 ns) and the 0.3 ns uncertainty, less the
8.0 ns period. For HIST that is 8.14 + 0.31 + 0.3 - 8.0 = 0.76 ns. The
check sees less than the tree gives, because the macro's branch is timed
late (x 1.092) and the registers' branch early (x 0.95) below the point
where the two part, which costs about 13% of the registers' clock delay
below that point. On trial H1, HIST clocked 0.779 ns ahead of its unit
gained only 0.43 ns of read slack over ideal clocks. On candidate C5 its
read data registers are 1.451 ns behind the macro, of which the check sees
1.216 ns. The advance that each read needs is therefore taken from the
layouts, as the larger of two figures: the tree's advance less the read
slack at global route on H1's first pass, where the read data registers
still sat at their unit's mean, and the read data register advance less
the read slack on C5's extracted wires. The least advance keeps about
0.1 ns above it, for the move from the tree stage's estimate to the
extracted wires. Where a read needs less than 0.55 ns, the least advance
is 0.55 ns.

An advance is taken from the macro's input paths, which carry its setup of
up to 0.85 ns on MEN and WEN at the slow corner, and from the hold of its
read data at the fast corner, where the clock-to-DOUT is only 1.86 ns (PAL)
to 2.70 ns (HIST). The input edge is the macro's advance on the tree plus
its worst input slack at global route on H1, where the flow last repairs
on estimated wires. The hold edge is the fast corner's read data register
advance plus the read data hold slack on C5, scaled by the ratio of the
fast corner's advance to the slow corner's (0.48 to 0.61 on C5). The lower
of the two edges is given in the following table with the bounds that
``flow/flow.mk`` sets (``SRAM_ADVANCE``, ``ADVANCE_MIN``, ``ADVANCE_MAX``,
``CAPTURE_BRANCH``). Times are in ns, at the slow corner.

.. table:: SRAM clock advance at 8.0 ns

   ========= ============ ======= ======= ===== ============================ ======= =======
   macro     clock-to-    read    least   upper upper edge set by            most    capture
             DOUT         needs                                                      branch
   ========= ============ ======= ======= ===== ============================ ======= =======
   HIST      7.46         1.11    1.20    1.2   port B write data from       1.10    yes
                                                ``forward_newer``
   DL        7.30         0.87    1.00    3.8   MEN from ``regs``            1.60    no
   TT        7.17         0.60    0.70    3.0   REN from ``histogram``       1.60    no
   LB0-LB5   6.43         < 0.15  0.55    4.4   read data hold, fast (LB0)   1.60    no
   PAL       5.18         < 0     0.55    3.1   read data hold, fast         1.60    no
   ========= ============ ======= ======= ===== ============================ ======= =======

HIST's read needs 1.11 ns and its input edge is 1.2 ns, so moving the
macro alone would leave neither path its 0.1 ns. Its most advance is
therefore 1.10 ns, below its least advance, and its read data registers
hang from the unit gate on a capture branch of their own. The clock tree
stage delays that branch until the registers are at least 1.20 ns behind
the macro, while the macro stays within 1.10 ns of its unit. The histogram
increment starts at those registers and pays for the delay (+0.463 ns at
global route on H1, +0.927 ns on C5's extracted wires), so the branch is
delayed no further than the least advance asks. Every other macro has an
upper edge of 3.0 ns or more, far above what its read needs, and one most
advance of 1.60 ns applies. That value leaves 1.4 ns on the closest input
path (TT), and it is 0.2 ns above the 1.40 ns that three spatial line
buffers met on the tree stage's estimate and exceeded by up to 0.114 ns on
H1's extracted wires. DL needs no capture branch. On C5 every macro is
within its bounds, and the final report fails a macro below its least
advance or outside 0.55 ns to its most.

``dma_wr_ready`` has 50% of the period outside the block (4.0 ns at
125 MHz), counted from the mean clock arrival, and a hold budget of 0. Its
pin stands in the DMA opening of the south row, about 420 to 530 um below
the store FIFO's registers, so the wire and its buffers take most of what
is left inside. The ready select of section 3.4 leaves one gate between the
buffer tree and each register, which also leaves the fast corner's hold
only 0.10 to 0.30 ns on the tree stage's estimate. A hold delay put on the
shared tree would be paid by every setup path from the port (0.93 ns on
the store head on trial H2, for two index bits 0.01 ns short), so hold
repair is kept off the buffer trees of the inputs in ``HOLD_FREE_INPUTS``
(``flow/flow.mk``) and a delay lands on its own endpoint's net.

The limits are 1.0 ns of transition on data nets and 0.5 ns on clock nets
in both modes at every corner, and hold with the 0.05 ns uncertainty. The
last repairs are made on the routed wires, extracted as sign-off extracts
them (capacitance scaled by 1.12 at the slow corner and 0.88 at the fast
one, each from the extraction itself; the stage reads every written file
back and stops when its capacitance is more than 0.1% off its factor,
design review R27). They keep the margins in the following table, so that a net rerouted
after the repair, or a repair buffer whose wire was only estimated, still
meets the limit.

.. table:: Repair margins

   ============================== ============ ============================
   figure                         margin       target
   ============================== ============ ============================
   data transition, slow corner   20%          0.8 ns
   clock transition at the sinks  60%          0.2 ns after the tree
   hold, fast corner              0.10 ns      slack of 0.10 ns or more
   setup, slow corner             0 ns         slack of 0 ns or more
   ============================== ============ ============================

The eco stage buffers or sizes up the driver of any data net still over
0.8 ns after repair_design, and the final report
(``build/kuban_isp/final/report.txt``) counts the pins over 0.8 ns, or
over a lower limit of their own, on the final wires at the slow corner.
Release run R2 has none.

10. Cell count
==============

10.1 Synthesis
--------------

The count covers every kit standard cell of the block: logic, flops, clock
gates, tie cells and buffers. The ten macros are not counted, and neither
are fill, decap and well-tap cells. The RTL frozen at commit fd1a5af
synthesises (runs P4 and P5, commit a68279f) to 33,287 standard cells. They
are given by unit in the following table. The buffers are the ones left by
mapping, and the floorplan removes every one of them.

.. table:: Synthesised cells by unit, runs P4 and P5

   ================ ======== ======== ====== ====== ======== ========
   unit             logic    flops    gates  ties   buffers  cells
   ================ ======== ======== ====== ====== ======== ========
   ``u_spatial``    14,880   2,331    1      2      633      17,847
   ``u_temporal``   4,583    1,650    1      1      534      6,769
   ``u_defect``     2,543    766      1      2      104      3,416
   ``u_histogram``  1,900    458      1      2      96       2,457
   ``u_regs``       909      329      1      1      73       1,313
   ``u_tonemap``    438      108      1      2      11       560
   ``u_ring_node``  274      149      0      1      19       443
   ``u_sensor_if``  278      72       1      1      3        355
   ``u_palette``    24       83       1      2      1        111
   ``u_pix_reset``  1        2        0      1      0        4
   ``u_ring_reset`` 1        2        0      1      0        4
   top level        0        0        0      8      0        8
   total            25,831   5,950    8      24     1,474    33,287
   ================ ======== ======== ====== ====== ======== ========

The spatial unit holds more than half of the block, and its size follows
the window. The 5 x 5 window stays, because a 3 x 3 window would leave out
LB4 and LB5 and with them the memory plan of ten macros.

10.2 Growth from synthesis
--------------------------

The flow removes the mapping buffers and adds cells of its own, each kind
at a known stage. The following table gives the placed count of layout P5
(commit f0487da) by kind, read from its final database by
``scripts/check_size.tcl``, with the stage that adds each kind and layout
P3 (commit c329351, an earlier netlist of 33,368 cells) beside it. Kinds
are told apart by the instance names that the tools give and by the cell
type. Every placed cell of both layouts falls into one of the kinds.

.. table:: Placed cells by kind, layouts P5 and P3

   =========================== ========= ======== ======== ========================= ========
   kind                        synthesis P5       growth   added at                  P3
   =========================== ========= ======== ======== ========================= ========
   logic and flops             31,781    31,781   0        (synthesis)               31,859
   buffers left by mapping     1,474     0        -1,474   floorplan, removed        0
   tie cells                   24        1,268    +1,244   floorplan +1,252, chain   1,269
                                                           stitching -8
   repair and port buffers     0         4,945    +4,945   placement 4,927, clock    4,800
                                                           tree 6, global route 12
   hold buffers                0         458      +458     clock tree 207, global    424
                                                           route 251
   clock buffers, gates, loads 8         1,613    +1,605   clock tree (1,242         1,560
                                                           buffers, 363 loads)
   scan hop buffers            0         0        0        chain stitching           0
   antenna diodes              0         64       +64      global route 60,          114
                                                           detailed route 4
   total                       33,287    40,129   +6,842                             40,026
   =========================== ========= ======== ======== ========================= ========

The tie cells grow because each kit flop has a reset pin, so every flop
without a reset and every unused SRAM input needs a constant, and the
floorplan gives each tie at most eight loads (two on SRAM pins). The repair
buffers come from ``repair_design`` and ``repair_timing`` on placed wires
and after global routing, and the port buffers from ``buffer_ports`` at
detailed placement. The clock loads are the tree builder's dummy loads for
balancing. Scan replacement changes the type of all 5,950 flops and the
repair resizes 37 further cells, neither of which changes the count.

10.3 Estimate and band
----------------------

The estimate adds each kind's growth on P5 to the synthesised count,
together with the scan hop buffers that chain stitching now places. A hop
buffer stands beside the driving flop of each chain link longer than
100 um, and the stitched placement of P5 holds 110 such links.

   33,287 - 1,474 + 1,244 + 4,945 + 458 + 1,605 + 64 + 110 = 40,239

The block therefore holds about 40,200 standard cells as placed. This
estimate replaces the planning figure of about 32,000 cells.

The band follows from what can still move. The netlist is frozen, so the
synthesised count, the removed buffers and the tie cells are fixed. The
other kinds follow placement and routing. Between P3 and P5 they moved by
145 repair and port buffers, 34 hold buffers, 53 clock cells and 50 antenna
diodes, 282 cells or 0.7% of the estimate, and the placed totals of P3, P4
and P5 were 40,026, 40,136 and 40,129. Hold repair at the sign-off corners
with a margin, and slew repair on the routed wires, have no measured count
yet. The band allows the hold buffers to double, another 458 cells or
1.1%. The two terms come to 1.8%, and the band is set at 2% either side.

.. table:: Cell count

   ============================ ==================
   figure                       value
   ============================ ==================
   estimate                     40,200 cells
   band                         39,396 to 41,004
   layout P5                    40,129 cells
   ============================ ==================

``scripts/check_size.tcl`` holds the placed count of a layout to the band
of section 10.5, together with the starting utilization of 45% within 0.5
points and the ten macros, and prints the cells by kind in the form of the
table in section 10.2.

10.4 Release 1.2
----------------

The bank and stage gates of section 5.5 change the count in both
directions, so the estimate is corrected by kind. The RTL of release 1.2
synthesises to 30,977 standard cells. The logic and flops fall by 2,110,
because the gated banks lose their feedback multiplexers (2,143 ``mux2``
cells become 933) and the enable logic around them, and one flop goes with
bit 22 of the first product sum row. The clock gates rise from 8 to 114,
and the buffers left by mapping fall from 1,474 to 1,168. The growth of
each kind was read on the candidate layout C2 of release 1.2 (runs/runs.rst)
and is compared with layout P5 in the following table.

.. table:: Cells by kind, release 1.2 (C2) against release 1.1 (P5)

   =========================== ========= ========= ======= ======= ===========================
   kind                        synthesis synthesis growth  growth  reason of the change
                               1.1       1.2       P5      C2
   =========================== ========= ========= ======= ======= ===========================
   logic and flops             31,781    29,671    0       0       feedback multiplexers
                                                                   removed
   buffers left by mapping     1,474     1,168     -1,474  -1,168  fewer enable nets
   tie cells                   24        24        +1,244  +1,243
   repair and port buffers     0         0         +4,945  +4,767  smaller netlist
   hold buffers                0         0         +458    +1,059  gated registers arrive
                                                                   at their own latency
   clock buffers, gates, loads 8         114       +1,605  +1,627  trees below 106 gates,
                                                                   no dummy loads
   scan hop buffers            0         0         (110)   +106
   antenna diodes              0         0         +64     +96
   total                       33,287    30,977    +6,842  +7,730
   =========================== ========= ========= ======= ======= ===========================

The hold buffers more than double because a register behind a bank or
stage gate is clocked through the gate and a tree of its own, so its
arrival differs from the unit's other registers by up to 0.2 ns more than
before, and hold repair mends the paths between them. The clock kind gains
the trees below the bank and stage gates and loses the 645 dummy loads that
the clock trim removes.

   30,977 - 1,168 + 1,243 + 4,767 + 1,059 + 1,627 + 106 + 96 = 38,707

The block therefore holds about 38,700 standard cells as placed, which
replaces the estimate of 40,200 of release 1.1. The band stays at 2% either
side for the reasons of section 10.3, because the kinds that follow
placement and routing are the same.

.. table:: Cell count, release 1.2

   ============================ ==================
   figure                       value
   ============================ ==================
   estimate                     38,700 cells
   band                         37,926 to 39,474
   layout C2                    38,707 cells
   ============================ ==================

The core is sized at the floorplan from the synthesised area at the
starting utilization of 45%, so the smaller netlist gives a smaller core
and die, 2,324.64 x 1,568.70 um against 2,343.36 x 1,580.04 um in release
1.1, within the outline limit of 3,703,000 um2.

10.5 Release 2.0
----------------

Release 2.0 keeps the RTL of release 1.3, with POLARITY synthesised with the
rest of the block instead of patched into the layout, and SPATIAL_SIZE
stays 5. It synthesises to 31,059 standard cells, 82 more than release
1.2.2. The logic and flops rise by 55: 17 in ``regs`` and ``tonemap`` for
POLARITY (three of them flops), and 38 because ABC maps the flattened
netlist afresh (``u_spatial`` +94, ``u_temporal`` -46, ``u_defect`` -10).
The buffers left by mapping rise by 27. The growth of each kind was read on
the trial layout H1 at 8.0 ns (``runs/h1_trial.rst``) and is compared with
the layout of release 1.3 (release run R6, release 1.2.2's netlist with the
ECO) in the following table.

.. table:: Cells by kind, release 2.0 (H1) against release 1.3 (R6)

   =========================== ========= ========= ======== ======== ======== ============================
   kind                        synthesis synthesis placed   placed   growth   reason of the change
                               1.2.2     2.0       R6       H1       H1
   =========================== ========= ========= ======== ======== ======== ============================
   logic and flops             29,671    29,726    29,702   29,726   0        POLARITY synthesised, not
                                                                              patched
   buffers left by mapping     1,168     1,195     0        0        -1,195
   tie cells                   24        24        1,267    1,267    +1,243
   repair and port buffers     0         0         4,771    5,041    +5,041   repair at 8.0 ns
   hold buffers                0         0         1,131    968      +968     earlier macros, new tree
   clock buffers, gates, loads 114       114       1,746    1,761    +1,647   SRAM advance, capture
                                                                              branch
   scan hop buffers            0         0         106      108      +108
   antenna diodes              0         0         93       99       +99
   total                       30,977    31,059    38,816   38,970   +7,911
   =========================== ========= ========= ======== ======== ======== ============================

Each change of release 2.0 moves the placed count against release 1.3 as
given in the following table, on H1 and on candidate C5. C5 has the same
netlist and the later flow, with the most advance of 1.60 ns, the balance
buffers set off from their gates and the eco stage's hold delay cells.

.. table:: Placed cells of each change against release 1.3

   ================================== =========================== ======== ========
   change                             kind                        H1       C5
   ================================== =========================== ======== ========
   POLARITY synthesised               logic and flops             +24      +24
   repair at 8.0 ns                   repair and port buffers     +270     +268
   SRAM clock advance, capture branch clock buffers, gates, loads +15      +14
   hold repair                        hold buffers                -163     -177
   hold delay cells of the eco stage  hold buffers                0        +1
   placement and routing              scan hop, antenna diodes    +8       +5
   total                                                          +154     +135
   ================================== =========================== ======== ========

The ECO of release 1.3 added 31 logic cells and flops to the netlist of
release 1.2.2, and the 2.0 synthesis holds 24 more of them than that
layout. Repair at the 8.0 ns period adds 270 buffers. The capture branch of
HIST holds 11 cells (its branch buffer, five delay buffers and five tree
buffers). The macros now lead their registers by more, so the 15 delay
buffers that held macros back in release 1.3 are gone, but for one that the
clock trim placed on H1. The trees gain 16 delay buffers on their register
side and six buffers that keep the clock fanout within eight, the tree
builder places one cell fewer, and the three clock leaf cells of the ECO
are no longer needed. The earlier macros also clear the hold of their
inputs, so the hold buffers on SRAM inputs fall from 47 to 5, and 121 fewer
are needed elsewhere on the new tree. The eco stage put one hold delay cell
on C5.

The estimate adds each kind's growth on H1 to the 2.0 synthesis.

   31,059 - 1,195 + 1,243 + 5,041 + 968 + 1,647 + 108 + 99 = 38,970

The block therefore holds about 39,000 standard cells as placed, which
replaces the estimate of 38,700 of release 1.2. The netlist is fixed, and
the largest move of one kind, the 270 repair buffers that the new period
adds, is 0.7% of the estimate. Between H1 and C5, with the flow changes
above, the kinds moved by 19 cells in all. The reasons of section 10.3
still hold, so the band stays at 2% either side.

.. table:: Cell count, release 2.0

   ============================ ==================
   figure                       value
   ============================ ==================
   estimate                     39,000 cells
   band                         38,220 to 39,780
   trial layout H1              38,970 cells
   candidate C5                 38,951 cells
   ============================ ==================

The core is sized at the floorplan from the synthesised area at 45%, so
the 2.0 netlist gives a die of 2,325.12 x 1,568.70 um (3,647,416 um2),
0.48 um wider than release 1.3's and within the die-area goal of
3,703,000 um2.

11. Power
=========

Power is read at the slow corner over the sustained frames of the workload
run, with ``pix_clk`` at the grade's frequency. The goals of the 100 MHz
grade are those of release 1.2. The goals of the 125 MHz grade are the same
figures times the clock ratio 1.25, rounded down. Idle power is read with
the sensor stopped and the clocks running, against the sustained
standard-cell power at the same ``pix_clk``. The goals are given in the
following table.

.. table:: Power goals

   ======================================== ================= =================
   figure                                   125 MHz           100 MHz
   ======================================== ================= =================
   standard cells, sustained                at most 24.25 mW  at most 19.4 mW
   in all, SRAMs included, sustained        at most 31.37 mW  at most 25.1 mW
   idle standard cells against sustained    at most 15%       at most 15%
   ======================================== ================= =================

Release 1.2.2 reads 17.84 mW of standard-cell power at 100 MHz (R5), which
leaves 1.56 mW under the goal. Scaled to 125 MHz it reads 22.30 mW, which
leaves 1.95 mW. A register loaded with every pixel costs about 3 uW, so
each timing change of release 2.0 is charged against both figures.

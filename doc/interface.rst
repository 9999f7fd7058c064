.. ---------------------------------------------------------------------------
.. interface.rst    KUBAN-ISP ports, registers and ordering rules
.. ---------------------------------------------------------------------------

=======================
KUBAN-ISP interface
=======================

1. Ports
========

Every data output is driven from a register and every data input enters a
register, except ``dma_wr_ready``, which loads the store output register
directly. The clocks, resets and scan controls are listed with their own
rules. Budgets count from the mean clock arrival at the registers. They are
given for the 125 MHz and the 100 MHz speed grade, whose ``pix_clk``
periods are 8.0 and 10.0 ns (specification section 5.6).

.. table:: Ports by edge

   ===== ======================== === ===== ========= ================= =================
   edge  port                     dir width clock     budget 125 MHz    budget 100 MHz
   ===== ======================== === ===== ========= ================= =================
   west  ``sen_data``             in  14    pix_clk   input 3.2 ns      input 4.0 ns
   west  ``sen_valid``            in  1     pix_clk   input 3.2 ns      input 4.0 ns
   west  ``sen_sof``              in  1     pix_clk   input 3.2 ns      input 4.0 ns
   west  ``sen_eol``              in  1     pix_clk   input 3.2 ns      input 4.0 ns
   south ``dma_wr_data``          out 16    pix_clk   output 4.0 ns     output 5.0 ns
   south ``dma_wr_valid``         out 1     pix_clk   output 4.0 ns     output 5.0 ns
   south ``dma_wr_sof``           out 1     pix_clk   output 4.0 ns     output 5.0 ns
   south ``dma_wr_ready``         in  1     pix_clk   input 4.0 ns      input 5.0 ns
   south ``dma_rd_data``          in  16    pix_clk   input 4.0 ns      input 5.0 ns
   south ``dma_rd_valid``         in  1     pix_clk   input 4.0 ns      input 5.0 ns
   south ``dma_rd_sof``           in  1     pix_clk   input 4.0 ns      input 5.0 ns
   south ``dma_rd_ready``         out 1     pix_clk   output 4.0 ns     output 5.0 ns
   south ``pix_clk``              in  1     clock
   south ``pix_rst_n``            in  1     async     reset, low active
   east  ``out_rgb``              out 24    pix_clk   output 3.6 ns     output 4.5 ns
   east  ``out_luma``             out 8     pix_clk   output 3.6 ns     output 4.5 ns
   east  ``out_valid``            out 1     pix_clk   output 3.6 ns     output 4.5 ns
   east  ``out_sof``              out 1     pix_clk   output 3.6 ns     output 4.5 ns
   east  ``out_eol``              out 1     pix_clk   output 3.6 ns     output 4.5 ns
   north ``ring_clk``             in  1     clock
   north ``ring_rst_n``           in  1     async     reset, low active
   north ``ring_in_data``         in  8     ring_clk  input 20 ns       input 20 ns
   north ``ring_in_valid``        in  1     ring_clk  input 20 ns       input 20 ns
   north ``ring_out_data``        out 8     ring_clk  output 20 ns      output 20 ns
   north ``ring_out_valid``       out 1     ring_clk  output 20 ns      output 20 ns
   north ``scan_en``              in  1     static    held in each mode held in each mode
   north ``scan_mode``            in  1     static    held in each mode held in each mode
   north ``scan_in``              in  8     shift     doc/floorplan.rst doc/floorplan.rst
   north ``scan_out``             out 8     shift     doc/floorplan.rst doc/floorplan.rst
   ===== ======================== === ===== ========= ================= =================

The streams ``dma_wr_*`` (store) and ``dma_rd_*`` (fetch) are valid/ready.
A word moves in each cycle in which both are high, and ``dma_*_sof`` marks
the first word of a frame. Each word is one history pixel in 14.2 fixed
point. ``out_sof`` marks output pixel (0, 0) and ``out_eol`` the last pixel
of each row. ``scan_out`` is 0 in the RTL and is driven by the chains once
they are stitched.

2. Registers
============

Registers are 32 bits wide at 16-bit word addresses. Fields not listed read
as 0 and ignore writes.

.. table:: Register map

   ============= ============ ====== ============ =============================================
   address       name         access reset        fields
   ============= ============ ====== ============ =============================================
   0x0000        ID           R      0x4B495350   block identifier
   0x0001        CTRL         RW     0            0 RUN, 1 DL_RAW, 2 POLARITY
   0x0002        FRAME        RW\*   0x03000400   10:0 width W, 25:16 height H
   0x0003        DL_SIZE      RW\*   0            10:0 COUNT (0 to 1,024)
   0x0004        SP_WEIGHT    RW     0            eight 4-bit range weights, field i in 4i+3:4i
   0x0005        SP_SHIFT     RW     0            3:0 difference shift
   0x0006        TF_ALPHA     RW     0xFFFFFFFF   eight 4-bit blend weights, field i in 4i+3:4i
   0x0007        TF_SHIFT     RW     0            3:0 difference shift
   0x0008        PLATEAU      RW     0xFFFFF      19:0 plateau of the clip
   0x0009        STATUS       R/W1C  0            sticky events, table below
   0x000A        DL_COUNT     R      0            10:0 corrected, 21:11 uncorrectable,
                                                  31:22 order errors, of the last list read
                                                  to its end
   0x1000-0x13FF DL           RW\*   not reset    defect list entries
   0x2000-0x20FF PAL          RW\*   not reset    palette entries, 23:0
   ============= ============ ====== ============ =============================================

CTRL is written whole, RUN, DL_RAW and POLARITY together, at any time.
POLARITY selects the display polarity: 0 is white-hot and 1 black-hot, in
which every luma v of a frame is sent as 255 - v on ``out_luma`` and as the
PAL address, so ``out_rgb`` is PAL[255 - v]. It is a shadowed setting
(section 4.4 of the specification) and acts from the first frame that
starts after the write, for the whole of that frame. Releases up to 1.2.2
ignore bit 2 of a CTRL write and read it as 0. A host that writes CTRL with
every bit set, or with bit 2 set by accident, gets black-hot frames from
release 1.3 on and reads bit 2 back as 1.

FRAME holds the width W in bits 10:0 and the height H in bits 25:16, and
resets to 1024 x 768 (0x03000400). A write with W odd, below 16 or above
1,024, or with H below 8 or above 768, is refused. A DL_SIZE write above
1,024 is refused.

DL_COUNT is loaded only when a defect list has been read to its end, which
happens after the last centre pixel of its frame, once every entry below
DL_SIZE has been checked. An empty list (DL_SIZE 0) ends there too and loads
zeros. A list that is cut short, by RUN falling or by the next frame start,
is never loaded. DL_COUNT can be read at any time and returns the values
below, never the counts of a list in progress. Only ``pix_rst_n`` clears it.

.. table:: DL_COUNT value

   ============================================ ======================================
   read                                         DL_COUNT returns
   ============================================ ======================================
   after a pix reset, before any list has ended 0
   while a list runs (mid-frame)                the counts of the last list that
                                                ended, normally the previous frame's
   after the list of a frame has ended          the counts of that frame
   while RUN is 0, also after RUN fell in the   the counts of the last list that
   middle of a list                             ended before RUN fell
   after RUN rises again                        unchanged until the next list ends
   after a frame that started before the        the counts of the last list that
   previous list ended                          ended, as the cut list is not loaded
   ============================================ ======================================

STATUS bits 10 to 12 are set as each entry is checked, so they can be set
while DL_COUNT still holds the counts of an earlier list.

Registers marked \* can be written, and DL and PAL read, only while RUN is
0. Such an access while RUN is 1 is refused, and FRAME and DL_SIZE can be
read at any time. DL and PAL keep their contents through either reset and
are undefined only after power-up. A write to ID or DL_COUNT
and any access to an address not listed are unmapped. Refused and unmapped
accesses return STATUS 2 in the packet and change nothing.

.. table:: STATUS bits

   === ===================== ========= ==========================================
   bit name                  source    set when
   === ===================== ========= ==========================================
   0   LINE_SHORT            sensor_if a row ends before W pixels
   1   LINE_LONG             sensor_if a row runs past W pixels
   2   ROW_EXTRA             sensor_if a pixel arrives after row H - 1
   3   SOF_EARLY             sensor_if ``sen_sof`` before row H - 1 is complete
   4   SOF_IGNORED           sensor_if ``sen_sof`` during completion or flush
   5   FETCH_UNDERRUN        temporal  a pixel finds the fetch FIFO empty
   6   FETCH_SOF_UNEXPECTED  temporal  a start word at a pixel other than (0, 0)
   7   FETCH_SOF_MISSING     temporal  pixel (0, 0) finds a word without the marker
   8   STORE_OVERFLOW        temporal  a store word finds the FIFO full
   9   HIST_LATE             histogram a frame's first pixel reaches the histogram
                                       before the build or clear ends
   10  DL_CORRECTED          defect    an entry had a single error
   11  DL_UNCORRECTABLE      defect    an entry had an uncorrectable error
   12  DL_ORDER              defect    an entry was not above the last entry used
   === ===================== ========= ==========================================

Writing 1 to a bit clears it. An event in the same cycle as the clear
leaves the bit set.

3. Ring packets
===============

The packet format, the node's forwarding rule and the crossing are given in
section 4 of the specification. A register access is one packet. The table
below gives the responses.

.. table:: Responses

   ================================================ ========= ====================
   case                                             STATUS    data bytes
   ================================================ ========= ====================
   read done                                        1         read data
   write done                                       1         as sent
   refused or unmapped                              2         as sent
   caught by ``pix_rst_n``                          2         as sent
   caught by ``ring_rst_n``                         no packet
   packet arrives while the node holds one          no packet
   ================================================ ========= ====================

4. Where requests meet
======================

Each case below names a resource that two requests can reach in one cycle,
or an order that two events can take, and gives the outcome.

.. table:: Outcomes

   ==================================== ====================================================
   case                                 outcome
   ==================================== ====================================================
   one histogram bin hit by pixels n,   pixel n + 1 and n + 2 take the forwarded count of
   n + 1 and n + 2                      the newest older writer, so every pixel counts once
   HIST read and write of one address   the macro result is not used: forwarding supplies
   at one edge                          the count
   frame starts while HIST clears or    frame not counted, HIST_LATE, build abandoned,
   builds                               tone map linear until the next completed build
   build writes TT and a pixel reads TT cannot meet: the build runs only while no frame
                                        is in the histogram, and stops before a pixel
                                        that arrives
   ring access to DL or PAL while RUN   refused, no effect on the macro
   is 1
   ring access to DL or PAL while RUN   carried out in the unit's own cycles; no pixel
   is 0                                 reaches the macro while RUN is 0
   line buffer read and write           read at even columns, write at odd, never in one
                                        cycle
   fetch word late for its pixel        pixel unfiltered, one later word discarded
   fetch start word early               held until the next frame, rest of frame
                                        unfiltered
   fetch start word missing at (0, 0)   frame unfiltered, words discarded up to the next
                                        start word
   store word finds the FIFO full       word dropped, STORE_OVERFLOW, next frame
                                        unfiltered
   frame error at the sensor            frame completed with zero pixels, next frame
                                        unfiltered
   ``sen_sof`` during completion or     ignored with its frame
   flush
   register write in the cycle of the   the shadow takes the old value, the write acts one
   shadow copy                          frame later. For CTRL, RUN takes its new value at
                                        once and POLARITY one frame later
   POLARITY written during a frame      the frame keeps its polarity to its last pixel, the
                                        new value acts from the next frame start
   ring access to PAL while black-hot   not inverted: the entry at the address given
   STATUS clear and event in one cycle  bit stays set
   two ring packets in the node         the second is discarded
   RUN falls during a frame             every unit stops at once and its frame is lost.
                                        DL_COUNT keeps the counts of the last list that
                                        ended
   DL_COUNT read in the cycle in which  the read returns the earlier counts, and the new
   a list ends                          counts are read from the next cycle
   RUN falls during a black-hot frame   as above. POLARITY keeps the value written with RUN
                                        0, and the first frame after RUN rises takes the
                                        value that CTRL holds at its frame start
   ``pix_rst_n`` while black-hot        POLARITY returns to 0 with the rest of CTRL, the
                                        frame in flight is lost, and the next frame after
                                        RUN rises is white-hot unless POLARITY is written
   ``ring_rst_n`` while black-hot       POLARITY and the frame in flight are unchanged
   ==================================== ====================================================

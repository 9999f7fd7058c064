.. ---------------------------------------------------------------------------
.. integration.rst    KUBAN-ISP notes for chip integration
.. ---------------------------------------------------------------------------

=============================
KUBAN-ISP integration notes
=============================

1. Block
========

``kuban_isp`` is a hard block of 2,325.12 x 1,568.70 um on IHP SG13G2 with
its own power grid, ten SRAMs and full scan. The pixel pipeline runs on
``pix_clk`` and the register ring on ``ring_clk`` at 20 MHz. The SoC top
places it as a macro, feeds its supplies at its TopMetal2 pins and times
it by its Liberty views.

One layout is signed off as two speed grades. A camera that reads the
sensor at 120 Hz runs ``pix_clk`` at 125 MHz, and one that reads it at
60 Hz runs it at 100 MHz. The GDS, the netlists, the LEF abstract, the pin
map and the parasitics are common to both grades. The constraints and the
Liberty views are written for each grade, and the top reads those of the
grade at which it runs ``pix_clk``. The grades are listed below.

.. table:: Speed grades

   ======== ============ ============================== ================================
   grade    ``pix_clk``  constraints                    Liberty views
   ======== ============ ============================== ================================
   125 MHz  8.0 ns       ``kuban_isp_func_125.sdc``,    ``kuban_isp_slow_125.lib``,
                         ``kuban_isp_shift_125.sdc``    ``kuban_isp_fast_125.lib`` and
                                                        their ``*_min.lib``
   100 MHz  10.0 ns      ``kuban_isp_func_100.sdc``,    ``kuban_isp_slow_100.lib``,
                         ``kuban_isp_shift_100.sdc``    ``kuban_isp_fast_100.lib`` and
                                                        their ``*_min.lib``
   ======== ============ ============================== ================================

``make views`` writes the hand-off views from the final database of one
build into ``build/kuban_isp/views/``, and ``make views-check`` times the
LEF and Liberty views of each grade as a black box against the flat block
(section 7). The files are listed in the table below, where GRADE is 125
or 100. ``MANIFEST.sha256`` holds the checksum of every other file, and its
first line says that ``make views`` wrote it.

.. table:: Hand-off files

   ================================ ===============================================
   file                             contents
   ================================ ===============================================
   kuban_isp.gds                    layout, kit cells and SRAMs included
   kuban_isp.v                      final netlist without supplies, fill removed
   kuban_isp_pg.v                   final netlist with VDD and VSS, for LVS at the
                                    top
   kuban_isp.lef                    abstract with pins, supply pins and obstructions
   kuban_isp_pins.txt               pin map by bus (section 2)
   kuban_isp_func_GRADE.sdc         function mode constraints of the grade,
                                    self-contained
   kuban_isp_shift_GRADE.sdc        scan shift mode constraints of the grade,
                                    self-contained
   kuban_isp_slow_GRADE.lib         timing view, slow corner, late clock-to-output
   kuban_isp_slow_GRADE_min.lib     timing view, slow corner, early clock-to-output
   kuban_isp_fast_GRADE.lib         timing view, fast corner, late clock-to-output
   kuban_isp_fast_GRADE_min.lib     timing view, fast corner, early clock-to-output
   kuban_isp_slow.spef              parasitics, slow corner (capacitance x1.12)
   kuban_isp_typ.spef               parasitics, typical corner (as extracted)
   kuban_isp_fast.spef              parasitics, fast corner (capacitance x0.88)
   kuban_isp_integration.rst        figures of both grades for the top (section
                                    13), generated
   ================================ ===============================================

The figures that the top reads (clock insertion delay, power and static
drop by rail and grade, port timing of the views) are given in section 13.
They are not typed in. ``make views`` writes them, with
``flow/views_table.tcl``, into ``kuban_isp_integration.rst`` from the build
that it runs on and from the sign-off reports of both grades, and fails
when a report is missing or is of another configuration or database.
Section 13 holds a copy of that file. The other figures of this document
are those of release run R9 on commit 759ba7c and name it.

Release 2.2 is a new layout. Its netlist, clock tree and routing differ
from release 2.1's, so the top must take every view of release 2.2
together and none of an earlier release. The outline, the pins and the
supply shapes are those of release 2.1 (section 2). ``make handoff``
copies the sign-off and release reports of both grades and the outputs of
the project's own checks into ``views/reports/``. What each earlier release changed at the hand-off is
given in doc/release_notes.rst.

2. Pins
=======

Every signal pin sits on the die edge. The pin map by bus is given below,
as ``flow/views_abstract.tcl`` wrote it from the final database of release
run R9 into ``kuban_isp_pins.txt``, which is the file to read.
Positions are the pin centres along the edge in um, x on the north and
south edges and y on the west and east edges.

.. table:: Pin map, release run R9

   ================== === ===== ========= ==== ========== ========== =====
   port               dir edge  layer     pins from       to         pitch
   ================== === ===== ========= ==== ========== ========== =====
   ``sen_data``       in  west  Metal3    14   819.00     879.06     4.62
   ``sen_valid``      in  west  Metal3    1    883.68
   ``sen_sof``        in  west  Metal3    1    888.30
   ``sen_eol``        in  west  Metal3    1    892.92
   ``dma_rd_data``    in  south Metal2    16   1,391.52   1,463.52   4.80
   ``dma_rd_valid``   in  south Metal2    1    1,468.32
   ``dma_rd_sof``     in  south Metal2    1    1,473.12
   ``dma_rd_ready``   out south Metal2    1    1,477.92
   ``pix_clk``        in  south Metal4    1    1,482.72
   ``pix_rst_n``      in  south Metal2    1    1,487.52
   ``dma_wr_ready``   in  south Metal2    1    1,492.32
   ``dma_wr_valid``   out south Metal2    1    1,497.12
   ``dma_wr_sof``     out south Metal2    1    1,501.92
   ``dma_wr_data``    out south Metal2    16   1,506.72   1,578.72   4.80
   ``out_rgb``        out east  Metal3    24   497.70     603.96     4.62
   ``out_luma``       out east  Metal3    8    608.58     640.92     4.62
   ``out_valid``      out east  Metal3    1    645.54
   ``out_sof``        out east  Metal3    1    650.16
   ``out_eol``        out east  Metal3    1    654.78
   ``scan_in``        in  north Metal2    8    1,849.44   1,883.04   4.80
   ``scan_en``        in  north Metal2    1    1,887.84
   ``scan_mode``      in  north Metal2    1    1,892.64
   ``ring_in_data``   in  north Metal2    8    1,897.44   1,931.04   4.80
   ``ring_in_valid``  in  north Metal2    1    1,935.84
   ``ring_clk``       in  north Metal2    1    1,940.64
   ``ring_rst_n``     in  north Metal2    1    1,945.44
   ``ring_out_valid`` out north Metal2    1    1,950.24
   ``ring_out_data``  out north Metal2    8    1,955.04   1,988.64   4.80
   ``scan_out``       out north Metal2    8    1,993.44   2,027.04   4.80
   ================== === ===== ========= ==== ========== ========== =====

Bit 0 of each bus is at the lower coordinate. Every signal pin is a
0.2 x 0.8 um shape at the edge, except ``pix_clk``, which is 0.4 um wide.

The pins of release 2.2 were compared with those of release 2.1 on the
databases, rectangle by rectangle. The die (2,326.08 x 1,568.70 um) and
all 130 signal pins are equal in name, order, edge, layer and shape, and
so are the 44 TopMetal2 supply shapes, so a top laid out for release 2.1
needs no change at the block's edge. Against release 2.0 the die is 0.96 um
wider, and the south and north pins lie 0.48 um and the east pins 0.96 um
further east (doc/release_notes.rst section 3).

3. Abstract, keep-outs and routing over the block
=================================================

The LEF abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole
block, so the top routes no signal and places no cell inside the outline.
The block's own core margin (20.16 um east and west, 22.68 um north and
south) lies inside the outline, so the top may abut the outline with its
cells and routes.

TopMetal2 is left open. The top may route over the block on TopMetal2 in
the gaps between the block's horizontal VDD and VSS pins, which are every
TopMetal2 shape of the block (section 4). Top lines there, and top lines
beside the block's TopMetal2 at the outline, keep the kit's TopMetal2
spacing to them: 2.0 um (TM2.b), and 5.0 um where either line is wider
than 5 um and the two run side by side for more than 50 um (TM2.bR). No
TopMetal2 line of the block is wider than 4.8 um, so TM2.bR arises only
from a top line over 5 um wide.

4. Power
========

The block has one supply pair, VDD at 1.2 V nominal and VSS. Its supply
pins are horizontal TopMetal2 lines across the block, from x = 5.16 um to
2,320.92 um (the VSS ring lines from 12.36 um to 2,313.72 um), which the
top connects to from its own TopMetal2. The lines of release run R9, read
from its LEF abstract, are listed below.

.. table:: Supply pins, release run R9

   ====== ============ ========== ======================== ============
   net    core straps  ring lines strap width and pitch    ring width
   ====== ============ ========== ======================== ============
   VDD    20           2          2.2 um at 75.6 um        4.8 um
   VSS    20           2          2.2 um at 75.6 um        4.8 um
   ====== ============ ========== ======================== ============

The block's own static drop, fed at these pins, and the power that gives
it are in section 13 for each grade. Both rails carry the whole power of
the block, and the 125 MHz grade draws about 1.25 times the power of the
100 MHz grade. The sign-off command computes the drop at the slow corner
(1.08 V), with the power averaged over the sustained frames of the
testbench's workload run at the grade's ``pix_clk`` and the supplies held
ideal at the TopMetal2 pins. The specification allows 2% on each rail for
the whole path from the package, so the top's grid and package may take
2% less the block's drop. The top should size its grid for the total
power of the grade at which it runs. ``scripts/idle_power.tcl`` gives its
own standard-cell figure for the same frames at both clocks, which is
recorded with each run in runs/.

5. Clocks
=========

``pix_clk`` and ``ring_clk`` are asynchronous. Each enters through one pin
and drives its own tree, whose insertion delay is given in section 13 for
balancing at the top, by mode and by corner. The tree does not depend on
the grade. The earliest sinks are the SRAM clock pins, which the tree
advances on purpose. The mean is the mean arrival at the registers, from
which the port budgets count. Each corner is timed in an OpenROAD session
of its own, with the hand-off constraints of the mode, the derates in
force and the clock pins driven by ``sg13g2_buf_4``. The sign-off
command's own mean arrival is given beside it.

At the slow corner every SRAM is clocked ahead of its own read data
registers by at least its least advance and ahead of its unit's registers
by at most its most advance (specification section 9). On the extracted
wires of R9 the SRAM clock pins arrive 0.676 (PAL) to 1.462 ns (LB2) ahead
of their unit, HIST's read data registers sit on a capture branch of
their own 1.453 ns behind the macro, and no SRAM clock pin has a slew
over 0.104 ns (``flow/report.tcl``).

The Liberty views were written with the clock pins switching at the
transition that an ``sg13g2_buf_4`` gives them (0.059 ns at ``pix_clk`` and
0.203 ns at ``ring_clk``, slow corner). A slower clock edge at the
pins lengthens the insertion delay. The slow views give ``ring_clk`` a pin
capacitance of 0.1198 pF, most of it the wire to its root buffer,
against 0.0228 pF at ``pix_clk``.

The sign-off command reads the clock figures below on the final database
of R9 (ns, function and shift mode and both grades alike). The port
registers are those on the paths to and from the ports, whose spread from
the mean the command holds to 0.5 ns for ``pix_clk`` in function mode and
to 1.5 ns otherwise.

.. table:: Clock figures of the sign-off command, release run R9 (ns)

   ================================== ============= ============= =============
   figure                             slow          typical       fast
   ================================== ============= ============= =============
   ``pix_clk`` mean arrival           2.655         1.640         1.095
   ``ring_clk`` mean arrival          1.007         0.613         0.402
   ``pix_clk`` port registers, skew   0.404         0.239         0.132
   ``ring_clk`` port registers, skew  0.037         0.023         0.015
   ================================== ============= ============= =============

The latest port register of ``pix_clk`` is
``u_spatial.g_unit[5].u_weight.difference[13]`` at every corner. The
command also reports a clock skew (``clock_skew_ns``) of 1.124 ns and
a worst clock pin slew of 116.1 ps at the typical corner, against its
limit of 150 ps. The views' own mean arrivals, each corner timed alone,
are 2.655, 1.639 and 1.093 ns for ``pix_clk`` and 1.006, 0.612 and
0.402 ns for ``ring_clk``, within 2 ps of the command's. The flow's
final report, which times the slow and fast corners in one session, reads
the fast ``pix_clk`` mean at 1.113 ns, about 18 ps later, as it did
on releases 2.0 and 2.1.

``flow/views_sdc.tcl`` chooses the register from which the hand-off
constraints count the port budgets at each corner in a session of its own,
with that corner's Liberty and SPEF alone, as the sign-off command does,
and the hand-off SDC holds the three registers. On R9 they are the ones
below, in both modes and both grades.

.. table:: Reference registers of the hand-off SDC, release run R9 (ns)

   ====== ================================================ ======== ==================================== ========
   corner ``pix_clk`` register                             arrival  ``ring_clk`` register                arrival
   ====== ================================================ ======== ==================================== ========
   slow   ``u_temporal.u_fetch_fifo.entry[458]``           2.655    ``u_ring_node.req_wdata[21]``        1.006
   typ    ``u_temporal.u_fetch_fifo.entry[449]``           1.639    ``u_ring_node.pkt_body[19]``         0.612
   fast   ``u_spatial.product_mid[121]``                   1.093    ``u_ring_node.req_toggle``           0.402
   ====== ================================================ ======== ==================================== ========

Each lies within 1 ps of its clock's mean in the same session.

6. Timing views and constraints
===============================

6.1 Liberty views
-----------------

The views were written in function mode, one corner and grade to a
session, each from that corner's own parasitics and the grade's
constraints. ``write_timing_model`` sets the derates aside, so
``flow/views.tcl`` times every port again with the block's derates in
force and writes those figures into the arcs. The arcs therefore hold the
block's 5% OCV and, at the slow corner, the 4% end-of-life aging derate
(late cell delays x1.092), in both grades, as each file's header says. The
top must not derate the block again:

.. code-block:: tcl

   set_timing_derate -early -cell_delay 1.0 [get_cells u_isp]
   set_timing_derate -late  -cell_delay 1.0 [get_cells u_isp]

The top applies the same grade derates to its own paths outside the block:
at the slow corner late cell delays x1.092 (5% OCV and 4% aging) and late
net delays x1.05, at the fast corner late x1.05, and early x0.95 at both.
A Liberty arc holds one delay, so each corner and grade has a second view
for hold, ``*_min.lib``, whose clock-to-output arcs hold the early arrival.
It is read with ``read_liberty -min`` beside the main view. The clock pins
carry ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs with the
insertion delay from a ramp at the pin, without the driving cell, so they
are about 20 to 30 ps below the figures of section 13 at the slow corner.

The port figures of the views are summarised in section 13 for each grade
(ns, worst bit and edge of each group of ports). Setup and hold are
counted from the clock edge at the block's clock pin, and clock-to-output
from that edge to the pin. The budgets beside them are the hand-off
constraints' maximum input and output delays in each mode, which count
from the clock arrival at the reference register (section 6.2). The reset
pins show their release (recovery) figure only.

``dma_wr_ready`` selects the next state of the store FIFO's registers, the
store output register among them, which gives it the largest setup of the
``pix_clk`` inputs. It is the block's worst setup path at the typical and
fast corners (section 6.2). A hold delay cell (``sg13g2_dlygate4sd3_1``) sits behind
``ring_in_valid``, which gives the ring inputs their setup, small against
the 20 ns budget of the ring ports. ``scan_en`` and ``scan_mode`` have no
arcs because each mode holds them constant.

6.2 Constraints and port budgets
--------------------------------

``kuban_isp_func_GRADE.sdc`` and ``kuban_isp_shift_GRADE.sdc`` are the
block's mode constraints of each grade, flattened by ``flow/views_sdc.tcl``
with their comments and the written reason of every exception. They need
no sign-off helper, because the register from which the port budgets count
is written in as a reference pin. They hold the grade settings: 5% OCV,
the 4% aging derate at the slow corner, 0.3 ns setup and 0.05 ns hold
uncertainty, 1.0 ns data and 0.5 ns clock transition. The SDCs of the two
grades differ only in the ``pix_clk`` period of function mode, the budgets
of the ``pix_clk`` ports and the crossing bound of one ``pix_clk`` period.
The slow corner is timed unless ``SIGNOFF_ROLE`` is set to ``typ`` or
``fast``, which also selects that corner's reference register.

The sign-off command reads the worst slacks below on the database of R9.
Setup includes recovery, and hold includes removal. The worst setup path
of function mode at the slow corner is the DL read into
``u_defect.tbl_rdata[16]`` in both grades, and at the typical and fast
corners ``dma_wr_ready`` into ``u_temporal.u_store_fifo.write_index[4]``. The worst setup path
of shift mode is the crossing from the ring node into the settings of
``regs`` under its bound of one ``pix_clk`` period, so its slack also
moves with the grade. Hold does not depend on the grade.

.. table:: Worst slack by mode and corner, sign-off command, release run R9 (ns)

   ===== ====== ============== ============== ============== ============== ============== ==============
   grade mode   setup slow     setup typ      setup fast     hold slow      hold typ       hold fast
   ===== ====== ============== ============== ============== ============== ============== ==============
   125   func   +0.247         +2.239         +2.779         +0.306         +0.213         +0.123
   125   shift  +3.588         +5.377         +6.338         +0.306         +0.213         +0.123
   100   func   +2.176         +3.239         +3.779         +0.306         +0.213         +0.123
   100   shift  +5.588         +7.377         +8.338         +0.306         +0.213         +0.123
   ===== ====== ============== ============== ============== ============== ============== ==============

The flow's final report reads +0.231 ns of setup at the slow corner at
125 MHz, 0.016 ns less than the sign-off command. On release 1.2.2
most of such a difference came from the two Liberty revisions described
in the README, and the flow's figures are the more cautious.

The port budgets that the top must meet outside the block are given below.
They count from the mean clock arrival at the block's registers (section 5),
and the minimum delays are 0 ns.

.. table:: Port budgets outside the block

   ===================================== ====== =========== ================= =================
   ports                                 edge   clock       125 MHz           100 MHz
   ===================================== ====== =========== ================= =================
   ``sen_*``                             west   pix_clk     3.2 ns in         4.0 ns in
   ``dma_wr_*``, ``dma_rd_*``            south  pix_clk     4.0 ns each way   5.0 ns each way
   ``out_*``                             east   pix_clk     3.6 ns out        4.5 ns out
   ``ring_*``                            north  ring_clk    20 ns each way    20 ns each way
   ``scan_in[6:0]``, ``scan_out[6:0]``   north  pix_clk     3.2 ns function,  4.0 ns function,
                                                            20 ns shift       20 ns shift
   ``scan_in[7]``, ``scan_out[7]``       north  ring_clk    20 ns             20 ns
   ===================================== ====== =========== ================= =================

7. Black-box check
==================

``make views-check`` reads the LEF and both Liberty views of a corner and
grade with the kit's views into a top of its own, applies the hand-off
constraints of the same grade with a zero delay at every port, and
compares each port figure of section 6.1, by edge, with the flat block of
the same grade timed on the same parasitics. Each mode is checked at each
corner in both grades. A difference over 2% fails unless its cause is
listed below. On release run R9 all eight checks of release 2.2 (two
modes, two corners, two grades) passed, with 498 or 500 port figures each,
41 or 42 (slow) and 74 or 75 (fast) of them explained and none beyond 2%. Those of
release run R5 (release 1.2.2, one grade at 100 MHz) are given in the
table below.

.. table:: Black-box against flat timing, release run R5

   ====== ====== ======= ===================== ========= ======
   mode   corner figures largest unexplained   explained fails
   ====== ====== ======= ===================== ========= ======
   func   slow   500     1.98%                 32        0
   func   fast   500     1.99%                 58        0
   shift  slow   498     1.98%                 31        0
   shift  fast   498     1.99%                 56        0
   ====== ====== ======= ===================== ========= ======

The explained differences have three causes.

- Lumped pin wires. A Liberty pin holds one lumped capacitance and its arcs
  start at the pin, so the top's driving cell sees the whole wire from the
  pin to the first buffer as load, and the arcs add the RC delay of the
  same wire, timed from a ramp at the pin. The flat block counts that wire
  once, as the load of the driving cell. For every input pin and edge the
  check measures the lag of the first cell behind the pin: the arrival at
  its output in the black box (the top's arrival at the pin plus the
  view's own first stage) less the flat arrival there. A setup figure
  moves by the data pin's lag less the clock pin's lag, a hold figure by
  the reverse, and a clock-to-output figure by the clock pin's lag. A
  difference is explained when it matches this sum to 2% or 5 ps. The
  long pin wires of the ring pins give the largest differences (on R9 up
  to 0.1236 pF at ``ring_in_data[6]`` and 0.1198 pF at ``ring_clk`` in the
  slow views). On R5 the largest, +24.5 ps on the rising hold of
  ``scan_in[7]`` at the slow corner, is almost all the lag of the ``ring_clk`` pin, since
  ``scan_in[7]`` itself has 0.009 pF. The measured sums match the
  differences to 1.1 ps. The views are therefore pessimistic in setup and
  optimistic in hold at these pins by up to 25 ps, which is negligible
  against the 20 ns budgets of the ring ports.
- Reset assertion. ``pix_rst_n`` and ``ring_rst_n`` reach their
  synchronisers' asynchronous clears within 0.232 ns and 0.144 ns (slow
  corner), under their own bound of one ``pix_clk`` period. A timing model
  has no arc for this, so the view leaves it out.
- Resets in shift mode. There the reset pins act directly on every
  register, which the function-mode view does not describe. Shift-mode
  resets are static during a shift.

Differences under 5 ps also pass. A slow-corner check given the fast views
(``VIEW_LIB``) failed on 498 of 500 figures in function mode and on 496 of
498 in shift mode on R4, R3 and P6. It was not repeated on R5.

8. Resets
=========

``pix_rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and
released through a two-stage synchroniser in their own domain. A reset of
one domain clears that domain only. No port accepts a transfer while the
logic behind it is in reset. The minimum lengths and the state of the ports
in reset are given below.

.. table:: Reset rules

   ============== ================================ =======================================
   reset          minimum low time                 while low
   ============== ================================ =======================================
   ``pix_rst_n``  4 ``ring_clk`` cycles (200 ns)   ``dma_rd_ready``, ``dma_wr_valid`` and
                                                   ``out_valid`` low, sensor and DMA input
                                                   ignored
   ``ring_rst_n`` 4 ``ring_clk`` cycles (200 ns)   ``ring_out_valid`` low, ring input
                                                   ignored
   ============== ================================ =======================================

The length lets the other domain's synchroniser see the reset with one
cycle to spare at its slower clock. After a pix reset RUN is 0 and the
pipeline stays stopped until the ring sets it. After a ring reset the pixel
pipeline runs on. Table writes are made with RUN 0, so a STATUS 2 on one
comes from a pix reset and the master repeats it. The master treats a
missing answer after a ring reset as dropped. The release is timed to ``pix_clk`` and ``ring_clk`` by the views.

9. Register ring
================

The block is one node of the SoC's 8-bit daisy-chained register ring. The
top connects the previous node's ``ring_out_*`` to ``ring_in_*`` and
``ring_out_*`` to the next node, all on the shared ``ring_clk``. Packets are
seven bytes on consecutive cycles with ``*_valid`` high, and the HOP field
of byte 0 counts the nodes still to pass. The block takes a packet whose HOP
is 0 and STATUS is 0, passes any other packet two cycles after it arrives
with HOP one lower (or unchanged once taken), and returns a taken packet
with STATUS set after the access, about 20 ``ring_clk`` cycles in all. The
ring master keeps at most one packet in the ring, so the block never
receives a packet while it holds one in normal operation. The packet format
and register map are in the interface document, sections 2 and 3.

10. Frame store streams
=======================

The block fetches and stores one history word per pixel over two
valid/ready streams to the DRAM DMA. A word moves in each cycle in which
both are high, and ``dma_*_sof`` marks the first word of a frame. The rules
that the DMA and the sensor must meet are given below.

.. table:: Stream and blanking rules

   ================================= ==============================================
   rule                              value
   ================================= ==============================================
   fetch stream empty                at most 32 cycles in any W + 32 consecutive cycles
   ``dma_wr_ready`` low              at most 32 cycles in any W + 32 consecutive cycles
   fetch and store FIFOs             40 words each
   horizontal blanking               at least 32 cycles
   vertical blanking                 at least max(3 x (W + 32) + 64, 2240) cycles
   ================================= ==============================================

A store word that finds the store
FIFO full is dropped and the next frame passes unfiltered. A late or
missing start-of-frame word on the fetch stream makes pixels pass
unfiltered until the stream is back in step, as the specification's
section 3.4 states.

11. Scan
========

The block has eight scan chains, each from ``scan_in[i]`` to
``scan_out[i]``, listed below for release run R9 as its scan shift
check traced them. ``scan_mode`` and ``scan_en`` are held at 1 in shift
mode and at 0 in function mode. In scan mode the reset synchronisers are
bypassed and the reset pins act directly. Both clocks shift at 20 MHz
(50 ns) in both grades. The SRAMs' BIST ports are tied inactive.

.. table:: Scan chains, release run R9

   ============= ============ ============ ================
   chain         shift clock  registers    shift at 20 MHz
   ============= ============ ============ ================
   0 to 5        pix_clk      829 each     41.45 us
   6             pix_clk      828          41.40 us
   7             ring_clk     151          7.55 us
   ============= ============ ============ ================

12. Density and fill
====================

The block holds no metal, active or poly fill, and the kit's density rules
were not run at the block. Fill and density are left to the top, which must
meet the rules below over the whole chip, the block included.

.. table:: Density rules left to the top

   ======================== ===================================== ===========
   rules                    layer                                 density
   ======================== ===================================== ===========
   AFil.g, AFil.g1          Activ, whole chip                     35% to 55%
   AFil.g2, AFil.g3         Activ, 800 um windows                 25% to 65%
   GFil.g                   GatPoly, whole chip                   at least 15%
   M1.j, M1.k; Mn.j, Mn.k   Metal1 to Metal5                      35% to 60%
   TM1.c, TM1.d             TopMetal1                             25% to 70%
   TM2.c, TM2.d             TopMetal2                             25% to 70%
   ======================== ===================================== ===========

The windowed rules span the outline, so fill is generated and checked at
the top on the merged layout, the block's GDS included.

13. Figures of the build
========================

The tables below are the content of ``kuban_isp_integration.rst`` as
``make views`` wrote it, copied in unchanged. A release replaces them with
the file of its own release run and names that run and its commit here.

The file of release run R9 is copied here. For each grade it gives
the clock insertion delay by mode and corner with the sign-off command's
mean beside it, the power and static drop by rail, the power by group over
the workload run, and the input and clock-to-output timing of the views
against the grade's port budgets in function mode.

.. Generated by flow/views_table.tcl (make views), do not edit. Final database
.. kuban_isp.odb sha256 b687a2a4a809c2c2, checkout 759ba7c,
.. sign-off verdicts 125 MHz PASS, 100 MHz PASS.

.. table:: Clock insertion delay (ns)

   ============ ===== ====== ============= =========== ============= =========== ===== ===================== =====================
   clock        mode  corner rise earliest rise latest fall earliest fall latest mean  sign-off mean 125 MHz sign-off mean 100 MHz
   ============ ===== ====== ============= =========== ============= =========== ===== ===================== =====================
   ``pix_clk``  func  slow   1.264         3.637       1.170         3.134       2.655 2.655                 2.655
   ``pix_clk``  func  typ    0.811         2.195       0.754         1.923       1.639 1.640                 1.640
   ``pix_clk``  func  fast   0.543         1.476       0.515         1.289       1.093 1.095                 1.095
   ``pix_clk``  shift slow   1.264         3.637       1.170         3.134       2.655 2.655                 2.655
   ``pix_clk``  shift typ    0.811         2.195       0.754         1.923       1.639 1.640                 1.640
   ``pix_clk``  shift fast   0.543         1.476       0.515         1.289       1.093 1.095                 1.095
   ``ring_clk`` func  slow   0.897         1.470       0.881         1.395       1.006 1.007                 1.007
   ``ring_clk`` func  typ    0.553         0.891       0.547         0.850       0.612 0.613                 0.613
   ``ring_clk`` func  fast   0.362         0.597       0.361         0.575       0.402 0.402                 0.402
   ``ring_clk`` shift slow   0.897         1.470       0.881         1.395       1.006 1.007                 1.007
   ``ring_clk`` shift typ    0.553         0.891       0.547         0.850       0.612 0.613                 0.613
   ``ring_clk`` shift fast   0.362         0.597       0.361         0.575       0.402 0.402                 0.402
   ============ ===== ====== ============= =========== ============= =========== ===== ===================== =====================

.. table:: Power and static drop by rail and grade, workload run, slow corner

   ======= ==== ====== ======== ======== =========== ======= ===== ===========================
   grade   rail supply power    current  static drop drop %  limit worst point
   ======= ==== ====== ======== ======== =========== ======= ===== ===========================
   125 MHz VDD  1.08 V 29.40 mW 27.22 mA 0.685 mV    0.0634% 2%    ``clkbuf_3_1_0_clock_free``
   125 MHz VSS  0 V    29.40 mW 27.22 mA 0.741 mV    0.0686% 2%    ``clock_west``
   100 MHz VDD  1.08 V 23.57 mW 21.83 mA 0.548 mV    0.0507% 2%    ``clkbuf_3_1_0_clock_free``
   100 MHz VSS  0 V    23.57 mW 21.83 mA 0.594 mV    0.0550% 2%    ``clock_west``
   ======= ==== ====== ======== ======== =========== ======= ===== ===========================

.. table:: Power by group, 125 MHz grade, run +test=workload +period_ns=8 from 346580 to 538720 ns, mode func, corner slow_1p08V_125C (mW)

   ===================== =====
   group                 mW
   ===================== =====
   standard cells        22.26
   of them clock network 5.26
   of them registers     12.89
   of them combinational 4.11
   SRAMs                 7.14
   internal              22.72
   switching             6.62
   leakage               0.06
   total                 29.40
   ===================== =====

.. table:: Power by group, 100 MHz grade, run +test=workload from 346580 to 538720 ns, mode func, corner slow_1p08V_125C (mW)

   ===================== =====
   group                 mW
   ===================== =====
   standard cells        17.86
   of them clock network 4.24
   of them registers     10.33
   of them combinational 3.29
   SRAMs                 5.71
   internal              18.21
   switching             5.31
   leakage               0.06
   total                 23.57
   ===================== =====

.. table:: Input timing of the views, 125 MHz grade, function mode (ns)

   ================ ======== =========== ============ ========== ========= ========== =========
   ports            clock    budget func budget shift setup slow hold slow setup fast hold fast
   ================ ======== =========== ============ ========== ========= ========== =========
   ``sen_*``        pix_clk  3.2         3.2          -0.779     1.999     -0.365     0.801
   ``dma_rd_*``     pix_clk  4.0         4.0          -0.806     1.760     -0.376     0.707
   ``dma_wr_ready`` pix_clk  4.0         4.0          -0.206     1.885     -0.183     0.783
   ``ring_in_*``    ring_clk 20.0        20.0         -0.132     0.449     -0.071     0.185
   ``scan_in[6:0]`` pix_clk  3.2         20.0         -0.785     1.770     -0.328     0.717
   ``scan_in[7]``   ring_clk 20.0        20.0         0.118      0.236     0.019      0.105
   ``pix_rst_n``    pix_clk  -           -            -2.147     -         -0.919     -
   ``ring_rst_n``   ring_clk -           -            -0.765     -         -0.347     -
   ================ ======== =========== ============ ========== ========= ========== =========

.. table:: Clock-to-output of the views, 125 MHz grade, function mode (ns)

   ================= ======== =========== ============ =========== ============= =========== =============
   ports             clock    budget func budget shift latest slow earliest slow latest fast earliest fast
   ================= ======== =========== ============ =========== ============= =========== =============
   ``dma_wr_*``      pix_clk  4.0         4.0          4.071       3.167         1.611       1.305
   ``dma_rd_ready``  pix_clk  4.0         4.0          3.916       3.271         1.567       1.352
   ``out_*``         pix_clk  3.6         3.6          3.787       2.849         1.515       1.202
   ``ring_out_*``    ring_clk 20.0        20.0         2.520       1.919         0.987       0.774
   ``scan_out[6:0]`` pix_clk  3.2         20.0         4.722       3.181         1.852       1.338
   ``scan_out[7]``   ring_clk 20.0        20.0         2.020       1.706         0.815       0.712
   ================= ======== =========== ============ =========== ============= =========== =============

.. table:: Input timing of the views, 100 MHz grade, function mode (ns)

   ================ ======== =========== ============ ========== ========= ========== =========
   ports            clock    budget func budget shift setup slow hold slow setup fast hold fast
   ================ ======== =========== ============ ========== ========= ========== =========
   ``sen_*``        pix_clk  4.0         4.0          -0.779     1.999     -0.365     0.801
   ``dma_rd_*``     pix_clk  5.0         5.0          -0.806     1.760     -0.376     0.707
   ``dma_wr_ready`` pix_clk  5.0         5.0          -0.206     1.885     -0.183     0.783
   ``ring_in_*``    ring_clk 20.0        20.0         -0.132     0.449     -0.071     0.185
   ``scan_in[6:0]`` pix_clk  4.0         20.0         -0.785     1.770     -0.328     0.717
   ``scan_in[7]``   ring_clk 20.0        20.0         0.118      0.236     0.019      0.105
   ``pix_rst_n``    pix_clk  -           -            -2.147     -         -0.919     -
   ``ring_rst_n``   ring_clk -           -            -0.765     -         -0.347     -
   ================ ======== =========== ============ ========== ========= ========== =========

.. table:: Clock-to-output of the views, 100 MHz grade, function mode (ns)

   ================= ======== =========== ============ =========== ============= =========== =============
   ports             clock    budget func budget shift latest slow earliest slow latest fast earliest fast
   ================= ======== =========== ============ =========== ============= =========== =============
   ``dma_wr_*``      pix_clk  5.0         5.0          4.071       3.167         1.611       1.305
   ``dma_rd_ready``  pix_clk  5.0         5.0          3.916       3.271         1.567       1.352
   ``out_*``         pix_clk  4.5         4.5          3.787       2.849         1.515       1.202
   ``ring_out_*``    ring_clk 20.0        20.0         2.520       1.919         0.987       0.774
   ``scan_out[6:0]`` pix_clk  4.0         20.0         4.722       3.181         1.852       1.338
   ``scan_out[7]``   ring_clk 20.0        20.0         2.020       1.706         0.815       0.712
   ================= ======== =========== ============ =========== ============= =========== =============

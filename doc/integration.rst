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
are those of release run R7 on commit a45ba7e and name it.

Release 2.0 is a new layout. Its netlist, clock tree, power grid and
outline differ from release 1.3's, so the top must take every view of
release 2.0 together and none of an earlier release. Against release 1.3
the outline is 0.48 um wider, and the pins keep their names, order, edges
and layers (section 2). ``make handoff`` copies the sign-off and release
reports of both grades and the outputs of the project's own checks into
``views/reports/``. What each earlier release changed at the hand-off is
given in doc/release_notes.rst.

2. Pins
=======

Every signal pin sits on the die edge. The pin map by bus is given below,
as ``flow/views_abstract.tcl`` wrote it from the final database of release
run R7 into ``kuban_isp_pins.txt``, which is the file to read.
Positions are the pin centres along the edge in um, x on the north and
south edges and y on the west and east edges.

.. table:: Pin map, release run R7

   ================== === ===== ========= ==== ========== ========== =====
   port               dir edge  layer     pins from       to         pitch
   ================== === ===== ========= ==== ========== ========== =====
   ``sen_data``       in  west  Metal3    14   819.00     879.06     4.62
   ``sen_valid``      in  west  Metal3    1    883.68
   ``sen_sof``        in  west  Metal3    1    888.30
   ``sen_eol``        in  west  Metal3    1    892.92
   ``dma_rd_data``    in  south Metal2    16   1,391.04   1,463.04   4.80
   ``dma_rd_valid``   in  south Metal2    1    1,467.84
   ``dma_rd_sof``     in  south Metal2    1    1,472.64
   ``dma_rd_ready``   out south Metal2    1    1,477.44
   ``pix_clk``        in  south Metal4    1    1,482.24
   ``pix_rst_n``      in  south Metal2    1    1,487.04
   ``dma_wr_ready``   in  south Metal2    1    1,491.84
   ``dma_wr_valid``   out south Metal2    1    1,496.64
   ``dma_wr_sof``     out south Metal2    1    1,501.44
   ``dma_wr_data``    out south Metal2    16   1,506.24   1,578.24   4.80
   ``out_rgb``        out east  Metal3    24   497.70     603.96     4.62
   ``out_luma``       out east  Metal3    8    608.58     640.92     4.62
   ``out_valid``      out east  Metal3    1    645.54
   ``out_sof``        out east  Metal3    1    650.16
   ``out_eol``        out east  Metal3    1    654.78
   ``scan_in``        in  north Metal2    8    1,848.96   1,882.56   4.80
   ``scan_en``        in  north Metal2    1    1,887.36
   ``scan_mode``      in  north Metal2    1    1,892.16
   ``ring_in_data``   in  north Metal2    8    1,896.96   1,930.56   4.80
   ``ring_in_valid``  in  north Metal2    1    1,935.36
   ``ring_clk``       in  north Metal2    1    1,940.16
   ``ring_rst_n``     in  north Metal2    1    1,944.96
   ``ring_out_valid`` out north Metal2    1    1,949.76
   ``ring_out_data``  out north Metal2    8    1,954.56   1,988.16   4.80
   ``scan_out``       out north Metal2    8    1,992.96   2,026.56   4.80
   ================== === ===== ========= ==== ========== ========== =====

Bit 0 of each bus is at the lower coordinate. Every signal pin is a
0.2 x 0.8 um shape at the edge, except ``pix_clk``, which is 0.4 um wide.

The LEF abstract of release 2.0 was compared with that of release 1.3
(release run R6) pin by pin. Both hold the same 130 signal pins and
two supply pins, in the same order, each on the same edge and layer with
the same shape. The die is 0.48 um wider (2,325.12 against 2,324.64 um)
and as high, and the pins moved as the table below gives.

.. table:: Pins of release 2.0 against release 1.3

   ============ ========= ===== =================================================
   edge         layer     pins  offset against release 1.3
   ============ ========= ===== =================================================
   west         Metal3    17    none
   south        Metal2    39    none
   south        Metal4    1     none (``pix_clk``)
   east         Metal3    35    x +0.48 um with the edge, y unchanged
   north        Metal2    38    x +0.48 um
   supply       TopMetal2 2     east ends of the 44 shapes +0.48 um, the rest
                                unchanged
   ============ ========= ===== =================================================

A top laid out for release 1.3 must therefore move its nets at the north
and east edges by 0.48 um, or be connected again from the new pin map. The
obstructions grow with the outline.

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
2,319.96 um (the VSS ring lines from 12.36 um to 2,312.76 um), which the
top connects to from its own TopMetal2. The lines of release run R7, read
from its LEF abstract, are listed below.

.. table:: Supply pins, release run R7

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
wires of R7 the SRAM clock pins arrive 0.663 (PAL) to 1.522 ns (LB2) ahead
of their unit, HIST's read data registers sit on a capture branch of
their own 1.480 ns behind the macro, and no SRAM clock pin has a slew
over 0.103 ns (``flow/report.tcl``).

The Liberty views were written with the clock pins switching at the
transition that an ``sg13g2_buf_4`` gives them (0.060 ns at ``pix_clk`` and
0.201 ns at ``ring_clk``, slow corner). A slower clock edge at the
pins lengthens the insertion delay. The slow views give ``ring_clk`` a pin
capacitance of 0.1185 pF, most of it the wire to its root buffer,
against 0.0228 pF at ``pix_clk``.

The sign-off command reads the clock figures below on the final database
of R7 (ns, function and shift mode and both grades alike). The port
registers are those on the paths to and from the ports, whose spread from
the mean the command holds to 0.5 ns for ``pix_clk`` in function mode and
to 1.5 ns otherwise.

.. table:: Clock figures of the sign-off command, release run R7 (ns)

   ================================== ============= ============= =============
   figure                             slow          typical       fast
   ================================== ============= ============= =============
   ``pix_clk`` mean arrival           2.675         1.653         1.101
   ``ring_clk`` mean arrival          0.995         0.607         0.399
   ``pix_clk`` port registers, skew   0.447         0.267         0.145
   ``ring_clk`` port registers, skew  0.067         0.032         0.014
   ================================== ============= ============= =============

The latest port register of ``pix_clk`` is
``u_spatial.g_unit[0].u_weight.difference[6]`` at every corner. The
command also reports a clock skew (``clock_skew_ns``) of 0.914 ns and
a worst clock pin slew of 118.9 ps at the typical corner, against its
limit of 150 ps. The views' own mean arrivals, each corner timed alone,
are 2.675, 1.651 and 1.100 ns for ``pix_clk`` and 0.994, 0.606 and
0.399 ns for ``ring_clk``, within 2 ps of the command's. The flow's
final report, which times the slow and fast corners in one session, reads
the fast ``pix_clk`` mean at 1.120 ns, about 20 ps later, as it did
on release 1.2.2.

``flow/views_sdc.tcl`` chooses the register from which the hand-off
constraints count the port budgets at each corner in a session of its own,
with that corner's Liberty and SPEF alone, as the sign-off command does,
and the hand-off SDC holds the three registers. On R7 they are the ones
below, in both modes and both grades.

.. table:: Reference registers of the hand-off SDC, release run R7 (ns)

   ====== ================================================ ======== ==================================== ========
   corner ``pix_clk`` register                             arrival  ``ring_clk`` register                arrival
   ====== ================================================ ======== ==================================== ========
   slow   ``u_spatial.g_hold[1].hold[2]``                  2.674    ``u_ring_node.in_data_last[5]``      0.995
   typ    ``u_temporal.u_fetch_fifo.entry[293]``           1.651    ``u_ring_node.pkt_body[12]``         0.606
   fast   ``u_temporal.u_fetch_fifo.entry[485]``           1.100    ``u_ring_node.ring_out_data[5]``     0.399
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

``dma_wr_ready`` loads the store output register directly, which gives it
the largest setup of the ``pix_clk`` inputs. It is also the block's worst
setup path in both grades (section 6.2). A hold delay cell (``sg13g2_dlygate4sd3_1``) sits behind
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

The sign-off command reads the worst slacks below on the database of R7.
Setup includes recovery, and hold includes removal. The worst setup path
of function mode runs from ``dma_wr_ready`` to
``u_temporal.dma_wr_data[12]`` in both grades. The worst setup path
of shift mode is the crossing from the ring node into the settings of
``regs`` under its bound of one ``pix_clk`` period, so its slack also
moves with the grade. Hold does not depend on the grade.

.. table:: Worst slack by mode and corner, sign-off command, release run R7 (ns)

   ===== ====== ============== ============== ============== ============== ============== ==============
   grade mode   setup slow     setup typ      setup fast     hold slow      hold typ       hold fast
   ===== ====== ============== ============== ============== ============== ============== ==============
   125   func   +0.221         +1.742         +2.469         +0.263         +0.191         +0.117
   125   shift  +3.453         +5.310         +6.298         +0.263         +0.191         +0.117
   100   func   +1.221         +2.742         +3.469         +0.263         +0.191         +0.117
   100   shift  +5.453         +7.310         +8.298         +0.263         +0.191         +0.117
   ===== ====== ============== ============== ============== ============== ============== ==============

The flow's final report reads +0.084 ns of setup at the slow corner at
125 MHz, 0.137 ns less than the sign-off command. On release 1.2.2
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
listed below. On release run R7 all eight checks of release 2.0 (two
modes, two corners, two grades) passed, with 499 or 500 port figures each,
36 (slow) or 66 (fast) of them explained and none beyond 2%. Those of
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
  long pin wires of ``ring_clk`` and of ``ring_in_data[6]`` and ``[1]``
  give the largest differences (on R7, 0.1185, 0.1516 and 0.1669 pF in
  the slow views). On R5 the largest, +24.5 ps on the rising hold of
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
pipeline runs on. The ring master repeats a DL or PAL write that is
answered with STATUS 2 and treats a missing answer after a ring reset as
dropped. The release is timed to ``pix_clk`` and ``ring_clk`` by the views.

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
   fetch stream empty                at most 32 cycles in each row period
   ``dma_wr_ready`` low              at most 32 cycles in each row period
   fetch and store FIFOs             40 words each
   horizontal blanking               at least 32 cycles
   vertical blanking                 at least max(3 x (W + 32) + 64, 2240) cycles
   ================================= ==============================================

A row period is a row and its blanking. A store word that finds the store
FIFO full is dropped and the next frame passes unfiltered. A late or
missing start-of-frame word on the fetch stream makes pixels pass
unfiltered until the stream is back in step, as the specification's
section 3.4 states.

11. Scan
========

The block has eight scan chains, each from ``scan_in[i]`` to
``scan_out[i]``, listed below for release run R7 as its scan shift
check traced them. ``scan_mode`` and ``scan_en`` are held at 1 in shift
mode and at 0 in function mode. In scan mode the reset synchronisers are
bypassed and the reset pins act directly. Both clocks shift at 20 MHz
(50 ns) in both grades. The SRAMs' BIST ports are tied inactive.

.. table:: Scan chains, release run R7

   ============= ============ ============ ================
   chain         shift clock  registers    shift at 20 MHz
   ============= ============ ============ ================
   0 to 5        pix_clk      829 each     41.45 us
   6             pix_clk      827          41.35 us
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

The file of release run R7 is copied here. For each grade it gives
the clock insertion delay by mode and corner with the sign-off command's
mean beside it, the power and static drop by rail, the power by group over
the workload run, and the input and clock-to-output timing of the views
against the grade's port budgets in function mode.

.. Generated by flow/views_table.tcl (make views), do not edit. Final database
.. kuban_isp.odb sha256 bd14ec817e9ce88c, checkout a45ba7e,
.. sign-off verdicts 125 MHz PASS, 100 MHz PASS.

.. table:: Clock insertion delay (ns)

   ============ ===== ====== ============= =========== ============= =========== ===== ===================== =====================
   clock        mode  corner rise earliest rise latest fall earliest fall latest mean  sign-off mean 125 MHz sign-off mean 100 MHz
   ============ ===== ====== ============= =========== ============= =========== ===== ===================== =====================
   ``pix_clk``  func  slow   1.226         3.422       1.134         3.153       2.675 2.675                 2.675
   ``pix_clk``  func  typ    0.790         2.075       0.735         1.905       1.651 1.653                 1.653
   ``pix_clk``  func  fast   0.530         1.375       0.500         1.264       1.100 1.101                 1.101
   ``pix_clk``  shift slow   1.226         3.422       1.134         3.153       2.675 2.675                 2.675
   ``pix_clk``  shift typ    0.790         2.075       0.735         1.905       1.651 1.653                 1.653
   ``pix_clk``  shift fast   0.530         1.375       0.500         1.264       1.100 1.101                 1.101
   ``ring_clk`` func  slow   0.889         1.419       0.875         1.353       0.994 0.995                 0.995
   ``ring_clk`` func  typ    0.550         0.857       0.545         0.820       0.606 0.607                 0.607
   ``ring_clk`` func  fast   0.360         0.566       0.359         0.546       0.399 0.399                 0.399
   ``ring_clk`` shift slow   0.889         1.419       0.875         1.353       0.994 0.995                 0.995
   ``ring_clk`` shift typ    0.550         0.857       0.545         0.820       0.606 0.607                 0.607
   ``ring_clk`` shift fast   0.360         0.566       0.359         0.546       0.399 0.399                 0.399
   ============ ===== ====== ============= =========== ============= =========== ===== ===================== =====================

.. table:: Power and static drop by rail and grade, workload run, slow corner

   ======= ==== ====== ======== ======== =========== ======= ===== =================
   grade   rail supply power    current  static drop drop %  limit worst point
   ======= ==== ====== ======== ======== =========== ======= ===== =================
   125 MHz VDD  1.08 V 29.44 mW 27.26 mA 0.696 mV    0.0644% 2%    ``trunk_diode_2``
   125 MHz VSS  0 V    29.44 mW 27.26 mA 0.838 mV    0.0776% 2%    ``clock_west``
   100 MHz VDD  1.08 V 23.61 mW 21.86 mA 0.557 mV    0.0516% 2%    ``trunk_diode_2``
   100 MHz VSS  0 V    23.61 mW 21.86 mA 0.672 mV    0.0622% 2%    ``clock_west``
   ======= ==== ====== ======== ======== =========== ======= ===== =================

.. table:: Power by group, 125 MHz grade, run +test=workload +period_ns=8 from 346580 to 538720 ns, mode func, corner slow_1p08V_125C (mW)

   ===================== =====
   group                 mW
   ===================== =====
   standard cells        22.30
   of them clock network 5.25
   of them registers     12.88
   of them combinational 4.17
   SRAMs                 7.14
   internal              22.77
   switching             6.61
   leakage               0.06
   total                 29.44
   ===================== =====

.. table:: Power by group, 100 MHz grade, run +test=workload from 346580 to 538720 ns, mode func, corner slow_1p08V_125C (mW)

   ===================== =====
   group                 mW
   ===================== =====
   standard cells        17.89
   of them clock network 4.22
   of them registers     10.33
   of them combinational 3.34
   SRAMs                 5.71
   internal              18.25
   switching             5.30
   leakage               0.06
   total                 23.61
   ===================== =====

.. table:: Input timing of the views, 125 MHz grade, function mode (ns)

   ================ ======== =========== ============ ========== ========= ========== =========
   ports            clock    budget func budget shift setup slow hold slow setup fast hold fast
   ================ ======== =========== ============ ========== ========= ========== =========
   ``sen_*``        pix_clk  3.2         3.2          -0.737     1.973     -0.345     0.788
   ``dma_rd_*``     pix_clk  4.0         4.0          -0.809     1.997     -0.366     0.790
   ``dma_wr_ready`` pix_clk  4.0         4.0          0.727      1.982     0.136      0.821
   ``ring_in_*``    ring_clk 20.0        20.0         -0.079     0.461     -0.048     0.186
   ``scan_in[6:0]`` pix_clk  3.2         20.0         -0.784     1.874     -0.322     0.745
   ``scan_in[7]``   ring_clk 20.0        20.0         0.076      0.262     0.003      0.116
   ``pix_rst_n``    pix_clk  -           -            -2.132     -         -0.909     -
   ``ring_rst_n``   ring_clk -           -            -0.734     -         -0.321     -
   ================ ======== =========== ============ ========== ========= ========== =========

.. table:: Clock-to-output of the views, 125 MHz grade, function mode (ns)

   ================= ======== =========== ============ =========== ============= =========== =============
   ports             clock    budget func budget shift latest slow earliest slow latest fast earliest fast
   ================= ======== =========== ============ =========== ============= =========== =============
   ``dma_wr_*``      pix_clk  4.0         4.0          4.209       3.133         1.655       1.294
   ``dma_rd_ready``  pix_clk  4.0         4.0          4.207       3.502         1.658       1.429
   ``out_*``         pix_clk  3.6         3.6          3.848       2.836         1.529       1.196
   ``ring_out_*``    ring_clk 20.0        20.0         2.544       1.939         0.961       0.778
   ``scan_out[6:0]`` pix_clk  3.2         20.0         4.520       3.288         1.778       1.337
   ``scan_out[7]``   ring_clk 20.0        20.0         2.225       1.863         0.855       0.741
   ================= ======== =========== ============ =========== ============= =========== =============

.. table:: Input timing of the views, 100 MHz grade, function mode (ns)

   ================ ======== =========== ============ ========== ========= ========== =========
   ports            clock    budget func budget shift setup slow hold slow setup fast hold fast
   ================ ======== =========== ============ ========== ========= ========== =========
   ``sen_*``        pix_clk  4.0         4.0          -0.737     1.973     -0.345     0.788
   ``dma_rd_*``     pix_clk  5.0         5.0          -0.809     1.997     -0.366     0.790
   ``dma_wr_ready`` pix_clk  5.0         5.0          0.727      1.982     0.136      0.821
   ``ring_in_*``    ring_clk 20.0        20.0         -0.079     0.461     -0.048     0.186
   ``scan_in[6:0]`` pix_clk  4.0         20.0         -0.784     1.874     -0.322     0.745
   ``scan_in[7]``   ring_clk 20.0        20.0         0.076      0.262     0.003      0.116
   ``pix_rst_n``    pix_clk  -           -            -2.132     -         -0.909     -
   ``ring_rst_n``   ring_clk -           -            -0.734     -         -0.321     -
   ================ ======== =========== ============ ========== ========= ========== =========

.. table:: Clock-to-output of the views, 100 MHz grade, function mode (ns)

   ================= ======== =========== ============ =========== ============= =========== =============
   ports             clock    budget func budget shift latest slow earliest slow latest fast earliest fast
   ================= ======== =========== ============ =========== ============= =========== =============
   ``dma_wr_*``      pix_clk  5.0         5.0          4.209       3.133         1.655       1.294
   ``dma_rd_ready``  pix_clk  5.0         5.0          4.207       3.502         1.658       1.429
   ``out_*``         pix_clk  4.5         4.5          3.848       2.836         1.529       1.196
   ``ring_out_*``    ring_clk 20.0        20.0         2.544       1.939         0.961       0.778
   ``scan_out[6:0]`` pix_clk  4.0         20.0         4.520       3.288         1.778       1.337
   ``scan_out[7]``   ring_clk 20.0        20.0         2.225       1.863         0.855       0.741
   ================= ======== =========== ============ =========== ============= =========== =============

.. ---------------------------------------------------------------------------
.. integration.rst    KUBAN-ISP notes for chip integration
.. ---------------------------------------------------------------------------

=============================
KUBAN-ISP integration notes
=============================

1. Block
========

``kuban_isp`` is a hard block of 2,324.64 x 1,568.70 um (release 1.2; release
1.1 was 2,343.36 x 1,580.04 um, so the pin positions of the pin map moved
with the edges) on IHP SG13G2 with
its own power grid, ten SRAMs and full scan. The pixel pipeline runs on
``pix_clk`` at 100 MHz and the register ring on ``ring_clk`` at 20 MHz. The
SoC top places it as a macro, feeds its supplies at its TopMetal2 pins and
times it by its Liberty views.

``make views`` writes the hand-off views from the final database of one
build, since release 1.3 the polarity ECO's, into
``build/kuban_isp/polarity/views/``, and ``make views-check`` times the
LEF and Liberty views as a black box against the flat block (section 7).
The files are listed in the table below. ``MANIFEST.sha256`` holds the
checksum of every other file, and its first line says that ``make views``
wrote it.

.. table:: Hand-off files

   ========================== ===============================================
   file                       contents
   ========================== ===============================================
   kuban_isp.gds              layout, kit cells and SRAMs included
   kuban_isp.v                final netlist without supplies, fill removed
   kuban_isp_pg.v             final netlist with VDD and VSS, for LVS at the
                              top
   kuban_isp.lef              abstract with pins, supply pins and obstructions
   kuban_isp_pins.txt         pin map by bus (section 2)
   kuban_isp_func.sdc         function mode constraints, self-contained
   kuban_isp_shift.sdc        scan shift mode constraints, self-contained
   kuban_isp_slow.lib         timing view, slow corner, late clock-to-output
   kuban_isp_slow_min.lib     timing view, slow corner, early clock-to-output
   kuban_isp_fast.lib         timing view, fast corner, late clock-to-output
   kuban_isp_fast_min.lib     timing view, fast corner, early clock-to-output
   kuban_isp_slow.spef        parasitics, slow corner (capacitance x1.12)
   kuban_isp_typ.spef         parasitics, typical corner (as extracted)
   kuban_isp_fast.spef        parasitics, fast corner (capacitance x0.88)
   kuban_isp_integration.rst  figures for the top (section 13), generated
   ========================== ===============================================

The figures that the top reads (clock insertion delay, power and static
drop by rail, port timing of the views) are given in section 13. They are
not typed in. ``make views`` writes them, with
``flow/views_table.tcl``, into ``kuban_isp_integration.rst`` from the build
that it runs on, and section 13 holds a copy of that file with the run and
commit that it came from. The other figures of this document are those of
release run R5 and name it. Figures that name layout P6 (flow commit
6a5d419, build r7) or sign-off run S5 are from that earlier layout and are
marked so.

Release 1.0 is built by release run R1 on commit 42d609a, from the same
RTL, floorplan and pins with a netlist whose private names are numbered
in a fixed order, so its cells are placed and routed somewhat differently.
The sign-off command passed R1 whole. Its figures differ from P6's by less
than the 2% that sign-off allows its record (static drop VDD 0.071% and
VSS 0.072%, 29.98 mW, setup +1.431 ns, hold +0.116 ns) and are given in
runs/r1_release.rst. The views of a release carry their own figures, and
``make views-check`` compares them with the flat block of that build. On
R1 the clock trunk west of the pin reaches five antenna diodes on Metal2
and Metal3, where the trunks must run on Metal4 and Metal5 alone.

Release 1.1 is built by release run R2 on commit 2e76f46, which gives each
trunk load its own antenna diode and repairs data nets to the 0.8 ns aim
in the eco stage. The sign-off command and every one of the project's own
checks passed R2. Its figures differ from P6's by less than the record's
2%, slack by less than 2% of the 10 ns period (static drop VDD 0.071% and
VSS 0.072%, 29.98 mW, setup +1.356 ns, hold +0.124 ns), and are given in
runs/r2_release.rst. R2 adds 12 diodes (cells named ``trunk_diode_*``)
beside the clock gates and trunk buffers.

Release 1.2 is built by release run R3 on commit 40ff5f9. It lowers the
sustained power with bank and stage clock gates below the unit gates and a
trim of the clock tree, without a change of function at the ports, which
the equivalence proof against release 1.1 shows for each changed unit. The
netlist is smaller, so the core and die are smaller at the same starting
utilization (2,324.64 x 1,568.70 um) and every pin has moved with its edge:
the top must read the pin map and LEF of release 1.2. The sign-off command
and every one of the project's own checks passed R3, and its figures are
given in runs/r3_release.rst.

Release 1.2.1 is built by release run R4 on commit ef98bd4, from the RTL,
floorplan and pins of release 1.2. It corrects the fast corner's
parasitics. Up to release 1.2 the flow wrote ``kuban_isp_fast.spef`` with
0.786 of the extracted capacitance instead of 0.88, so the fast views of
releases 1.0 to 1.2 were timed on those lighter wires: on R3 they put the
mean ``pix_clk`` arrival at 0.962 ns against the 0.992 ns that the sign-off
command reads on the same layout. The eco stage's hold repair at the fast
corner now runs on the corrected wires. Up to detailed routing R4's
database is R3's, bit for bit; after the eco stage it holds 38,715 cells,
eight more than R3 (1,065 hold delay cells against 1,058, and 97 antenna
diodes against 96), with the pins and outline unchanged. The top must
take the fast SPEF and fast Liberty views of release 1.2.1. The sign-off
command and every one of the project's own checks passed R4, and its
figures are given in runs/r4_release.rst.

Release 1.2.2 is built by release run R5 on commit f95c110, from the RTL,
floorplan and pins of release 1.2.1. The flow's stages read the
constraints after the wires, so the port budgets of the flow count from the
register that sign-off and the hand-off files use, where release 1.2.1
counted them from one 0.126 ns late at the slow corner. The eco stage's
repairs changed with it. Six SRAM clock branches over 600 um long carry a
relay buffer halfway along, which brings every SRAM clock pin within the
0.20 ns sink aim. The hand-off SDC holds one reference register for each
corner (section 6.2). R5 holds 38,768 cells with the pins and outline of
release 1.2.1. The top must take every timing view of release 1.2.2. The
sign-off command and every one of the project's own checks passed R5, and
its figures are given in runs/r5_release.rst.

Release 1.3 adds CTRL.POLARITY (doc/interface.rst) as an engineering
change on the database of release 1.2.2, and is built by release run R6
on commit b47ed8a. ``make`` rebuilds release 1.2.2's database from its
frozen files, and the ECO stage changes it in place (doc/verification.rst
section 11). The sign-off command's frozen check holds the pins, the pin
order, the outline, the clock tree and the place of every start cell,
apart from 32 removed gates and the named exceptions. The pin map, the LEF
abstract and the supply pins are therefore those of release 1.2.2, and
R6's LEF and pin map equal R5's byte for byte. The netlists, GDS, SPEFs,
timing views and constraints are the ECO's, and the top must take all of
them together. The port timing and the Liberty figures of section 13 are
the ECO's, and they differ from R5's by a few picoseconds. Scan chains 2
and 4 hold two and one registers more (section 11). The other figures of
sections 2 to 12 that name R5 are of release 1.2.2's layout, and R6's
worst slack by mode and corner is given in ``runs/r6_release.rst``
section 3.

The views and reports of a release come from one build. ``make signoff``
builds the frozen layout and the ECO and runs the sign-off of both, ``make
release`` runs the sign-off command with its release bars on both, and
``make views`` then writes the ECO's views, the integration figures and the
checksums. The figures of power and static drop are read from the
sign-off command's report of the same database, so ``make views`` fails
when that report is missing or is of another database. ``make handoff``
copies both configurations' sign-off reports and the outputs of the
project's own checks into ``views/reports/``, the frozen design's under
``views/reports/frozen/``.

2. Pins
=======

Every signal pin sits on the die edge. The pin map by bus is given below,
as ``flow/views_abstract.tcl`` wrote it from the final database of release
run R5 into ``kuban_isp_pins.txt``, which is the file to read. Positions
are the pin centres along the edge in um, x on the north and south edges
and y on the west and east edges.

.. table:: Pin map, release run R5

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
   ``scan_in``        in  north Metal2    8    1,848.48   1,882.08   4.80
   ``scan_en``        in  north Metal2    1    1,886.88
   ``scan_mode``      in  north Metal2    1    1,891.68
   ``ring_in_data``   in  north Metal2    8    1,896.48   1,930.08   4.80
   ``ring_in_valid``  in  north Metal2    1    1,934.88
   ``ring_clk``       in  north Metal2    1    1,939.68
   ``ring_rst_n``     in  north Metal2    1    1,944.48
   ``ring_out_valid`` out north Metal2    1    1,949.28
   ``ring_out_data``  out north Metal2    8    1,954.08   1,987.68   4.80
   ``scan_out``       out north Metal2    8    1,992.48   2,026.08   4.80
   ================== === ===== ========= ==== ========== ========== =====

Bit 0 of each bus is at the lower coordinate. Every signal pin is a
0.2 x 0.8 um shape at the edge, except ``pix_clk``, which is 0.4 um wide.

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
2,319.48 um (the VSS ring lines from 12.36 um to 2,312.28 um), which the
top connects to from its own TopMetal2. The lines of release run R5, read
from its LEF abstract, are listed below.

.. table:: Supply pins, release run R5

   ====== ============ ========== ======================== ============
   net    core straps  ring lines strap width and pitch    ring width
   ====== ============ ========== ======================== ============
   VDD    20           2          2.2 um at 75.6 um        4.8 um
   VSS    20           2          2.2 um at 75.6 um        4.8 um
   ====== ============ ========== ======================== ============

The block's own static drop, fed at these pins, and the power that gives
it are in section 13. Both rails carry the whole power of the block. The
sign-off command computes the drop at the slow corner (1.08 V), with the
power averaged over the sustained frames of the testbench's workload run
and the supplies held ideal at the TopMetal2 pins. The specification allows
2% on each rail for the whole path from the package, so the top's grid and
package may take 2% less the block's drop. The top should size its grid for
the total power of section 13. ``scripts/idle_power.tcl`` gives its own
standard-cell figure for the same frames, which is recorded with each run
in runs/.

5. Clocks
=========

``pix_clk`` and ``ring_clk`` are asynchronous. Each enters through one pin
and drives its own tree, whose insertion delay is given in section 13 for
balancing at the top, by mode and by corner. The earliest sinks are the
SRAM clock pins, which the tree advances on purpose. The mean is the mean
arrival at the registers, from which the port budgets count. Each corner is
timed in an OpenROAD session of its own, with the hand-off constraints of
the mode, the derates in force and the clock pins driven by
``sg13g2_buf_4``. The sign-off command's own mean arrival is given beside
it. At the slow corner the SRAM clock pins arrive 0.654 to 0.955 ns ahead
of the registers of their unit (``flow/report.tcl`` on the extracted wires
of R5), inside the specification's 0.5 to 1.0 ns, with a slew of 0.104 ns
at most.

The Liberty views were written with the clock pins switching at the
transition that an ``sg13g2_buf_4`` gives them (0.060 ns at ``pix_clk`` and
0.175 ns at ``ring_clk``, slow corner). A slower clock edge at the pins
lengthens the insertion delay. The slow view gives ``ring_clk`` a pin
capacitance of 0.101 pF, most of it the wire to its root buffer, against
0.023 pF at ``pix_clk``.

The sign-off command reads the clock figures below on the final database of
R5 (ns, function and shift mode alike). The port registers are those on the
paths to and from the ports, whose spread from the mean the command holds
to 0.5 ns for ``pix_clk`` in function mode and to 1.5 ns otherwise.

.. table:: Clock figures of the sign-off command, release run R5 (ns)

   ================================== ======= ======= =======
   figure                             slow    typical fast
   ================================== ======= ======= =======
   ``pix_clk`` mean arrival           2.418   1.492   0.992
   ``ring_clk`` mean arrival          0.961   0.588   0.389
   ``pix_clk`` port registers, skew   0.337   0.173   0.127
   ``ring_clk`` port registers, skew  0.102   0.054   0.029
   ================================== ======= ======= =======

The latest port register of ``pix_clk`` is ``u_sensor_if.cap_sof`` at the
slow and typical corners and ``u_temporal.fetch_data[7]`` at the fast
corner. The command also reports a clock skew (``clock_skew_ns``) of
0.913 ns and a worst clock pin slew of 120.0 ps at the typical corner,
against its limit of 150 ps. The views' own mean arrivals, each corner
timed alone, are 2.418 and 0.991 ns for ``pix_clk`` and 0.961 and 0.388 ns
for ``ring_clk`` at the slow and fast corners, within 1 ps of the
command's. On R3 the views read 0.962 and 0.370 ns at the fast corner, 30
and 14 ps early. The cause was the fast SPEF of the flow (design review
R27), not the two Liberty revisions: on R3's layout, with the flow
platform's Liberty that the command reads, the flow's fast SPEF gave
0.963 ns and the command's own 0.992 ns, and the kit's Liberty with a
corrected fast SPEF gave 0.991 ns.

``flow/views_sdc.tcl`` chooses the register from which the hand-off
constraints count the port budgets at each corner in a session of its own,
with that corner's Liberty and SPEF alone, as the sign-off command does,
and the hand-off SDC holds the three registers. On R5 they are the ones
below, in both modes.

.. table:: Reference registers of the hand-off SDC, release run R5 (ns)

   ====== ================================================ ======== ============================ ========
   corner ``pix_clk`` register                             arrival  ``ring_clk`` register        arrival
   ====== ================================================ ======== ============================ ========
   slow   ``u_spatial.g_unit[9].u_weight.neighbour[12]``   2.418    ``u_ring_node.rx_pass``      0.961
   typ    ``u_spatial.window[542]``                        1.491    ``u_ring_node.rx_index[0]``  0.588
   fast   ``u_defect.u_list.g_slot[0].value[5]``           0.991    ``u_ring_node.pkt_body[36]`` 0.388
   ====== ================================================ ======== ============================ ========

Each lies within 1 ps of its clock's mean. The sign-off command chooses the
same ``ring_clk`` registers at the slow and typical corners. Its
``pix_clk`` registers differ, because it reads the flow platform's
Liberty, and its means are 2.418, 1.492 and 0.992 ns. Release 1.2.1 chose
one register with both corners loaded, where the fast mean read 1.009 ns
(design review R30).

6. Timing views and constraints
===============================

6.1 Liberty views
-----------------

The views were written in function mode, one corner to a session, each
from that corner's own parasitics. ``write_timing_model`` sets the derates
aside, so ``flow/views.tcl`` times every port again with the block's
derates in force and writes those figures into the arcs. The arcs therefore
hold the block's 5% OCV and, at the slow corner, the 4% end-of-life aging
derate (late cell delays x1.092), as each file's header says. The top must
not derate the block again:

.. code-block:: tcl

   set_timing_derate -early -cell_delay 1.0 [get_cells u_isp]
   set_timing_derate -late  -cell_delay 1.0 [get_cells u_isp]

The top applies the same grade derates to its own paths outside the block:
at the slow corner late cell delays x1.092 (5% OCV and 4% aging) and late
net delays x1.05, at the fast corner late x1.05, and early x0.95 at both.
A Liberty arc holds one delay, so each corner has a second view for hold,
``*_min.lib``, whose clock-to-output arcs hold the early arrival. It is read
with ``read_liberty -min`` beside the main view. The clock pins carry
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs with the insertion
delay from a ramp at the pin, without the driving cell, so they are about
20 to 30 ps below the figures of section 13 at the slow corner.

The port figures of the views are summarised in section 13 (ns, worst bit
and edge of each group of ports). Setup and hold are counted from the clock
edge at the block's clock pin, and clock-to-output from that edge to the
pin. The budgets beside them are the hand-off constraints' maximum input and
output delays in each mode, which count from the clock arrival at the
reference register (section 6.2). The reset pins show their release
(recovery) figure only.

``dma_wr_ready`` loads the store output register directly, which gives it
the largest setup of the ``pix_clk`` inputs. A hold delay cell
(``sg13g2_dlygate4sd3_1``) sits behind ``ring_in_valid``, which gives
the ring inputs their setup, small against the 20 ns budget of the ring
ports. ``scan_en`` and ``scan_mode`` have no arcs
because each mode holds them constant.

6.2 Constraints and port budgets
--------------------------------

``kuban_isp_func.sdc`` and ``kuban_isp_shift.sdc`` are the block's mode
constraints, flattened by ``flow/views_sdc.tcl`` with their comments and the
written reason of every exception. They need no sign-off helper, because
the register from which the port budgets count is written in as a
reference pin. They hold the grade settings: 5% OCV, the 4% aging derate at
the slow corner, 0.3 ns setup and 0.05 ns hold uncertainty, 1.0 ns data and
0.5 ns clock transition. The slow corner is timed unless ``SIGNOFF_ROLE``
is set to ``typ`` or ``fast``, which also selects that corner's reference
register. Read with the final netlist and the SPEF of the same corner, they
reproduce the block's flat timing: on R5, function mode, slow corner, with
the kit's Liberty and one corner loaded, worst setup slack +0.766 ns and
hold slack +0.234 ns with either the constraints or the hand-off file. The
flow's final report reads +0.765 and +0.234 ns.

The sign-off command reads the worst slacks below on the same database. On
the same worst setup path (from ``dma_wr_ready`` to
``u_temporal.dma_wr_data[1]``) it reads 0.164 ns more than the hand-off
files give, so those files are the more cautious. Of the difference,
0.103 ns is in the data path (2.938 against 3.040 ns from the port), which
comes from the two Liberty revisions described in the README, 0.032 ns in
the late arrival of the reference register, 0.027 ns in the capture clock
and 0.003 ns in the setup time.

.. table:: Worst slack by mode and corner, sign-off command, release run R5 (ns)

   ====== ========== ========== ========== ========== ========== ==========
   mode   setup slow setup typ  setup fast hold slow  hold typ   hold fast
   ====== ========== ========== ========== ========== ========== ==========
   func   +0.930     +2.532     +3.326     +0.283     +0.198     +0.103
   shift  +5.273     +7.243     +8.282     +0.283     +0.198     +0.103
   ====== ========== ========== ========== ========== ========== ==========

The port budgets that the top must meet outside the block are given below.
They count from the mean clock arrival at the block's registers (section 5),
and the minimum delays are 0 ns.

.. table:: Port budgets outside the block

   ===================================== ====== =========== =================
   ports                                 edge   clock       budget each way
   ===================================== ====== =========== =================
   ``sen_*``                             west   pix_clk     4.0 ns in
   ``dma_wr_*``, ``dma_rd_*``            south  pix_clk     5.0 ns
   ``out_*``                             east   pix_clk     4.5 ns out
   ``ring_*``                            north  ring_clk    20 ns
   ``scan_in[6:0]``, ``scan_out[6:0]``   north  pix_clk     20 ns shift, 4.0 ns function
   ``scan_in[7]``, ``scan_out[7]``       north  ring_clk    20 ns
   ===================================== ====== =========== =================

7. Black-box check
==================

``make views-check`` reads the LEF and both Liberty views of a corner with
the kit's views into a top of its own, applies the hand-off constraints
with a zero delay at every port, and compares each port figure of section
6.1, by edge, with the flat block timed on the same parasitics. Each mode
is checked at each corner. A difference over 2% fails unless its cause is
listed below. The results of release run R5 are given in the table below.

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
  long pin wires of ``ring_clk`` (0.101 pF in the slow view) and of
  ``ring_in_data[6]`` and ``[1]`` (0.161 and 0.152 pF) give the largest
  differences. The largest, +24.5 ps on the rising hold of ``scan_in[7]``
  at the slow corner, is almost all the lag of the ``ring_clk`` pin, since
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
``scan_out[i]``, listed below for release run R6 (release 1.3) as its scan
shift check traced them. The ECO stitched its three new registers into
chains 2 and 4. ``scan_mode`` and ``scan_en``
are held at 1 in shift mode and at 0 in function mode. In scan mode the
reset synchronisers are bypassed and the reset pins act directly. Both
clocks shift at 20 MHz (50 ns). The SRAMs' BIST ports are tied inactive.

.. table:: Scan chains, release run R6

   ============= ============ ========== ================
   chain         shift clock  registers  shift at 20 MHz
   ============= ============ ========== ================
   0, 1, 3 and 5 pix_clk      829 each   41.45 us
   2             pix_clk      831        41.55 us
   4             pix_clk      830        41.50 us
   6             pix_clk      824        41.20 us
   7             ring_clk     151        7.55 us
   ============= ============ ========== ================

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

The figures below are those of release run R6 (release 1.3, the polarity
ECO, built from commit b47ed8a), written by its own ``make views`` from
the ECO's database with the power and static drop of the ECO's sign-off
report. Against R5 (release 1.2.2) the ``pix_clk`` means rise by 2 to 3 ps
with the new leaf buffers, and the port figures move by 1 to 6 ps.

.. Generated by flow/views_table.tcl (make views), do not edit. Final database
.. kuban_isp.odb sha256 7144130fc5657782, checkout b47ed8a,
.. sign-off verdict PASS.

.. table:: Clock insertion delay (ns)

   ============ ===== ====== ============= =========== ============= =========== ===== =============
   clock        mode  corner rise earliest rise latest fall earliest fall latest mean  sign-off mean
   ============ ===== ====== ============= =========== ============= =========== ===== =============
   ``pix_clk``  func  slow   1.327         3.200       1.204         2.958       2.421 2.421
   ``pix_clk``  func  typ    0.846         1.933       0.779         1.776       1.494 1.495
   ``pix_clk``  func  fast   0.575         1.258       0.529         1.174       0.993 0.994
   ``pix_clk``  shift slow   1.327         3.200       1.204         2.958       2.421 2.421
   ``pix_clk``  shift typ    0.846         1.933       0.779         1.776       1.494 1.495
   ``pix_clk``  shift fast   0.575         1.258       0.529         1.174       0.993 0.994
   ``ring_clk`` func  slow   0.861         1.396       0.849         1.327       0.962 0.961
   ``ring_clk`` func  typ    0.534         0.842       0.533         0.808       0.588 0.588
   ``ring_clk`` func  fast   0.352         0.555       0.353         0.537       0.389 0.389
   ``ring_clk`` shift slow   0.861         1.396       0.849         1.327       0.962 0.961
   ``ring_clk`` shift typ    0.534         0.842       0.533         0.808       0.588 0.588
   ``ring_clk`` shift fast   0.352         0.555       0.353         0.537       0.389 0.389
   ============ ===== ====== ============= =========== ============= =========== ===== =============

.. table:: Power and static drop by rail, corner slow_1p08V_125C

   ==== ====== ======== ======== =========== ======= ===== =============================================
   rail supply power    current  static drop drop %  limit worst point
   ==== ====== ======== ======== =========== ======= ===== =============================================
   VDD  1.08 V 23.56 mW 21.82 mA 0.623 mV    0.0577% 2%    ``u_spatial_g_outer_rows_u_lb4_a_clk_buffer``
   VSS  0 V    23.56 mW 21.82 mA 0.531 mV    0.0492% 2%    ``trunk_diode_3``
   ==== ====== ======== ======== =========== ======= ===== =============================================

.. table:: Power by group, workload run from 346580 to 538720 ns, mode func, corner slow_1p08V_125C (mW)

   ===================== =====
   group                 mW
   ===================== =====
   standard cells        17.85
   of them clock network 4.19
   of them registers     10.32
   of them combinational 3.35
   SRAMs                 5.71
   internal              18.22
   switching             5.28
   leakage               0.06
   total                 23.56
   ===================== =====

.. table:: Input timing of the views, function mode (ns)

   ================ ======== =========== ============ ========== ========= ========== =========
   ports            clock    budget func budget shift setup slow hold slow setup fast hold fast
   ================ ======== =========== ============ ========== ========= ========== =========
   ``sen_*``        pix_clk  4.0         4.0          -0.597     1.443     -0.274     0.546
   ``dma_rd_*``     pix_clk  5.0         5.0          -0.681     1.668     -0.311     0.660
   ``dma_wr_ready`` pix_clk  5.0         5.0          1.324      1.617     0.405      0.674
   ``ring_in_*``    ring_clk 20.0        20.0         0.807      0.452     0.282      0.186
   ``scan_in[6:0]`` pix_clk  4.0         20.0         -0.573     1.755     -0.273     0.726
   ``scan_in[7]``   ring_clk 20.0        20.0         0.059      0.279     -0.005     0.123
   ``pix_rst_n``    pix_clk  -           -            -2.022     -         -0.857     -
   ``ring_rst_n``   ring_clk -           -            -0.732     -         -0.319     -
   ================ ======== =========== ============ ========== ========= ========== =========

.. table:: Clock-to-output of the views, function mode (ns)

   ================= ======== =========== ============ =========== ============= =========== =============
   ports             clock    budget func budget shift latest slow earliest slow latest fast earliest fast
   ================= ======== =========== ============ =========== ============= =========== =============
   ``dma_wr_*``      pix_clk  5.0         5.0          3.622       2.865         1.424       1.174
   ``dma_rd_ready``  pix_clk  5.0         5.0          3.779       3.137         1.485       1.272
   ``out_*``         pix_clk  4.5         4.5          3.866       2.721         1.570       1.143
   ``ring_out_*``    ring_clk 20.0        20.0         2.522       1.696         0.961       0.699
   ``scan_out[6:0]`` pix_clk  4.0         20.0         4.127       3.012         1.636       1.225
   ``scan_out[7]``   ring_clk 20.0        20.0         2.057       1.719         0.811       0.702
   ================= ======== =========== ============ =========== ============= =========== =============

.. ---------------------------------------------------------------------------
.. floorplan.rst    KUBAN-ISP floorplan, power grid and scan ports
.. ---------------------------------------------------------------------------

=====================
KUBAN-ISP floorplan
=====================

1. Die and core
===============

KUBAN-ISP is one flat block on IHP SG13G2. Its ten SRAMs stand in two rows
along the north and south core edges, and the standard cells fill the band
between the rows, where the pixel path runs west to east. The core is a
rectangle of 1.5:1 with the long side east-west, sized so that the
synthesised cells and the macros fill 45% of it. The floorplan script
computes the core from the netlist at every run, so the figures below hold
for the netlist of runs P4 and P5 (the RTL frozen at commit fd1a5af) and
move with the RTL. Every figure in this document is that of layout P5
(commit f0487da) unless another run is named.

The core area is A = (cell area + macro area) / 0.45, the height is
sqrt(A / 1.5) and the width is 1.5 times the height. The width is then
rounded to whole sites of 0.48 um and the height to whole rows of 3.78 um.
The derivation for the netlist of P4 and P5 is given in the following
table.

.. table:: Core size

   ============================== ====================================
   quantity                       value
   ============================== ====================================
   synthesised cell area          579,557 um\ :sup:`2`
   macro area (ten SRAMs)         1,011,832 um\ :sup:`2`
   core area at 45%               3,536,420 um\ :sup:`2`
   core                           2,303.04 x 1,534.68 um
                                  (4,798 sites x 406 rows)
   starting utilization           45.03%
   margin, east and west          20.16 um (42 sites)
   margin, north and south        22.68 um (6 rows)
   die                            2,343.36 x 1,580.04 um
   ============================== ====================================

The RTL of release 1.2 synthesises to a smaller netlist (specification
section 10.4), and the floorplan records 553,715 um\ :sup:`2` of cells, so
the core is 2,284.32 x 1,523.34 um (4,759 sites x 403 rows) and the die
2,324.64 x 1,568.70 um, at a starting utilization of 44.99% (candidate
layout C2). The macros keep their rule. Those at the south and west edges
keep their positions in the core, those placed from the north and east
edges move with those edges (LB0 to LB3 and TT by 11.34 um south, TT, HIST
and PAL by 18.72 um west), and PAL stays midway between HIST and TT. The
other figures of this document are those of release 1.1.

The margins hold the supply ring (section 5), which needs
3.0 + 4.8 + 2.4 + 4.8 = 15.0 um outside the core. The north and south
margins are whole rows because initialize_floorplan snaps the core origin to
the row grid counted from the die origin. Both margins are also multiples of
the Metal1 to Metal5 track pitches, so the cell pins stay on the tracks.

The synthesised cell area is counted after the floorplan has removed the
buffers left by mapping and shared the tie cells. The plan's first estimate
of 0.56 mm\ :sup:`2` of cells gave a core of 2,290.56 x 1,530.9 um. The
netlist of P4 and P5 comes to 0.58 mm\ :sup:`2`, so the core is slightly
larger.

The synthesised area counts shared tie cells. Every kit flop has a reset
pin, so a flop without a reset, and every unused SRAM input, needs a
constant. Synthesis gives each unit one tie cell of each kind, and the
floorplan script shares their loads out in name order, eight loads to a
tie. SRAM pins get two loads to a tie, because a tie cell driving eight
macro pins along the macro edge reaches 1.03 ns of transition against the
macro's 0.6 ns limit. The floorplan of P5 holds 1,276 tie cells, and 1,268
remain once chain stitching has removed the eight ties of ``scan_out``. One
tie for each constant bit gave 6,327 in run P1.

2. Macro placement
==================

The north row is in R0 and the south row in MX, so that the pins on every
macro's bottom edge face the central band. Each row is filled from the west
edge with 40 um channels, and TT and HIST close the rows at the east edge.
Every macro origin lies on the site grid in x and on the row grid in y,
counted from the core origin. A position is rounded up to the grid where the
macro follows a channel and down where it stands against the east or north
edge, so a channel is 40.32 um and an edge gap is less than one site or one
row. PAL stands against the east edge midway between HIST and TT.

The positions in the core of P5 are listed below, in um from the core's
south-west corner.

.. table:: Macro positions

   ===== ================================== ====== ========= ========= ========= =========
   name  macro                              orient x west    x east    y south   y north
   ===== ================================== ====== ========= ========= ========= =========
   LB0   RM_IHPSG13_1P_512x32_c2_bm_bist    R0        0.00    416.64   1341.90   1533.24
   LB1   RM_IHPSG13_1P_512x32_c2_bm_bist    R0      456.96    873.60   1341.90   1533.24
   LB2   RM_IHPSG13_1P_512x32_c2_bm_bist    R0      913.92   1330.56   1341.90   1533.24
   LB3   RM_IHPSG13_1P_512x32_c2_bm_bist    R0     1370.88   1787.52   1341.90   1533.24
   TT    RM_IHPSG13_1P_1024x16_c2_bm_bist   R0     2065.92   2302.72   1194.48   1530.94
   DL    RM_IHPSG13_1P_1024x32_c2_bm_bist   MX        0.00    416.64      0.00    336.46
   LB4   RM_IHPSG13_1P_512x32_c2_bm_bist    MX      456.96    873.60      0.00    191.34
   LB5   RM_IHPSG13_1P_512x32_c2_bm_bist    MX      913.92   1330.56      0.00    191.34
   HIST  RM_IHPSG13_2P_1024x32_c2_bm_bist   MX     1617.12   2302.61      0.00    385.37
   PAL   RM_IHPSG13_1P_256x32_c2_bm_bist    R0     1886.40   2303.04    729.54    848.32
   ===== ================================== ====== ========= ========= ========= =========

HIST is 685.49 um wide and is placed from the east edge, so it ends 0.43 um
inside the core. The macros are found by instance name (for example
``u_spatial.*u_lb2.*``), so the script serves either generate path of the
spatial unit.

The band between the rows is 1,005 um high under LB0 and DL, 1,151 um under
LB1 to LB3, 809 um between HIST and TT and about 345 um on each side of PAL.
The defect logic lies under LB0 and LB1, the spatial filter under LB2 to LB5,
and the histogram, tone map and palette logic in the east between TT and
HIST.

3. Keep-outs
============

Every macro carries a hard placement blockage over itself and its halo. The
halo is 20 um on the three edges without pins, so two neighbours close the
40.32 um channel between them and no cell is placed there. On the pin edge
the halo is 10 um, which gives the router room to leave the pin row. Rows
under the macros are cut with a 2 um margin.

The SRAM clock-to-output (up to 8.3 ns with derates) leaves no time for
wire, so after global placement the flop on each DOUT pin is moved just past
the pin halo, in line with its pin, and detailed placement legalizes it
there. The farthest of the 264 capture flops then stands 28.3 um from its
pin (pin to cell origin, in a straight line).

4. Pin openings
===============

Each row leaves one opening for pins. The sensor and video pins are on the
west and east edges, in the band between the rows. Pins are spread at
4.8 um or less, centred in their opening, on Metal2 on the north and south
edges and on Metal3 on the west and east edges, each 0.2 x 0.8 um on its
track. The openings and the pins placed in them are given below, in core
coordinates (um) of P5.

.. table:: Pin openings

   ===== ====================== ================== ======== ======= ===================
   edge  between                opening            pins     pitch   placed
   ===== ====================== ================== ======== ======= ===================
   north LB3 and TT             x 1787.52-2065.92  38       4.80    x 1837.92-2015.52
   south LB5 and HIST           x 1330.56-1617.12  40       4.80    x 1380.00-1567.20
   west  DL and LB0             y 336.46-1341.90   17       4.62    y 802.20-876.12
   east  HIST and PAL           y 385.37-729.54    35       4.62    y 478.80-635.88
   ===== ====================== ================== ======== ======= ===================

The north opening holds ``scan_in``, ``scan_en``, ``scan_mode``, the ring
input, ``ring_clk``, ``ring_rst_n``, the ring output and ``scan_out``, in
that order from west to east. The south opening holds the fetch stream,
``pix_clk``, ``pix_rst_n`` and the store stream, so both clocks enter at the
middle of their opening. The pitch of 4.62 um on the west and east edges is
4.8 um rounded to the 0.42 um Metal3 track pitch. ``pix_clk`` alone is on
Metal4, 0.4 um wide, so that the clock trunk (section 8) leaves its pin on
a trunk layer at the trunk width.

5. Power grid
=============

The grid is built after scan replacement, because scan_replace fails on an
IHP block that already has a grid. Its layers are listed below.

.. table:: Grid layers

   =========== ========================= ======= ======= =========
   layer       use                       width   pitch   offset
   =========== ========================= ======= ======= =========
   Metal1      followpins on every row   0.44    3.78
   Metal5      straps over each SRAM     2.0     20.0    5.0
   TopMetal1   north-south straps        2.2     75.6    13.6
   TopMetal2   east-west straps, pins    2.2     75.6    13.6
   TopMetal1/2 ring, VDD and VSS         4.8     7.2     3.0
   =========== ========================= ======= ======= =========

The ring width is 4.8 um with 2.4 um between VDD and VSS, and its offset
from the core is 3.0 um. Metal1 joins TopMetal1 through via stacks, and
TopMetal1 joins TopMetal2. The SRAM supply pins (VDD!, VDDARRAY! and VSS!)
run north-south on Metal4. The Metal5 straps cross them and rise to the
TopMetal1 straps above. VDDARRAY! is joined to VDD.

No TopMetal2 line is wider than 5 um, so the wide-line spacing rule of the
kit (TM2.bR, 5 um beside a line over 5 um wide for more than 50 um) does not
apply to any ring segment or strap. The widest TopMetal2 shape in the
database is 4.8 um. The block's supply pins are its TopMetal2 straps.

6. Tracks and routing layers
============================

Signals route on Metal1 to Metal5. Global routing uses Metal2 to Metal5,
and Metal1 serves pin access. The kit's track offsets do not match the
cells' pin grid, so Metal1 to Metal5 get tracks of 0.48 um across and
0.42 um along the rows. TopMetal1 keeps the kit pitch of 3.28 um and
TopMetal2 4.0 um. The global router holds back 65% of Metal2, 50% of
Metal3 and 15% of Metal4 and Metal5, which keeps Metal2 free for the wiring
near the cell pins. Clock nets that drive no register (the trunk and the
inner levels of each tree) route on Metal4 and Metal5 only. Detailed
routing keeps the global range and reaches the Metal1 cell pins by vias.

7. Scan
=======

Every flop is replaced by a scan flop before the grid is built, and the
chains are stitched after global placement. Chains 0 to 6 hold the pix_clk
flops and chain 7 the ring_clk flops, so no chain crosses a domain. Within
a domain the flops are ordered along a serpentine in bands of five rows and
cut into equal runs. No chain ends on the first stage of a synchroniser.
The chain lengths of P5 are given below.

.. table:: Scan chains

   ========= ========== ========= ==================
   chain     clock      flops     shift at 20 MHz
   ========= ========== ========= ==================
   0 to 5    pix_clk    829 each  41.45 us
   6         pix_clk    825       41.25 us
   7         ring_clk   151       7.55 us
   ========= ========== ========= ==================

Each scan port leaves 40% of its chain clock's period to the tester and the
SoC outside the block, the same share that the ring ports have (20 of
50 ns). The budgets of both speed grades follow in the table below.

.. table:: Scan port budgets

   ============================ ========== ============ ============ ============
   ports                        mode       clock        125 MHz      100 MHz
   ============================ ========== ============ ============ ============
   scan_in[6:0], scan_out[6:0]  shift      pix_clk      20.0 ns      20.0 ns
   scan_in[7], scan_out[7]      shift      ring_clk     20.0 ns      20.0 ns
   scan_in[6:0], scan_out[6:0]  func       pix_clk      3.2 ns       4.0 ns
   scan_in[7], scan_out[7]      func       ring_clk     20.0 ns      20.0 ns
   ============================ ========== ============ ============ ============

In shift mode this leaves the block 50 - 20 - 0.3 = 29.7 ns, less setup,
from a scan pin to the first flop of its chain or from the last flop to the
pin, which covers a wire across the whole die. In function mode the scan
inputs are idle and the scan outputs follow functional registers. They keep
8.0 - 3.2 - 0.3 = 4.5 ns inside the block in the 125 MHz grade and
10 - 4 - 0.3 = 5.7 ns in the 100 MHz grade, so that every endpoint is
constrained in both modes. The minimum delays are 0 ns.

8. Clock structure
==================

``pix_clk`` enters on Metal4 in the south opening, at x = 1471.20 um. A
root buffer (sg13g2_buf_16) stands in the row at the pin and drives the
trunk net. Two branch buffers (sg13g2_buf_8) stand at the mean position of
the unit gates west and east of the pin, and each drives the clock pins of
its gates. A third buffer above the root drives the ungated registers,
which are the input capture registers and the registers of the unit gate
enables. Every net from the pin to a unit gate is a trunk net. It carries the
non-default rule ``clock_trunk``, with twice the Metal4 and Metal5 width
(0.40 um) and twice their spacing (0.42 um), and routes on Metal4
(north-south) and Metal5 (east-west) only.

Each unit has one unit gate (sg13g2_slgcp_1, ``<unit>.u_gate.u_cell``),
which the script places at the mean position of the registers that it
clocks and then fixes. Only the unit gates, clocked from ``pix_clk``, are
trunk gates. The bank and stage gates of the specification (section 5.5)
are clocked from their unit gate and are leaf gates. The script tells the
two kinds apart by their clock net, places each leaf gate at the mean
position of its registers and builds a tree below it. The leaf gates of a
unit hang from its gate on a branch of their own (``<unit>_banks``), which
is balanced to within 0.12 ns of the mean latency of the unit's registers.
``scripts/check_trunk.tcl`` fails on a bank gate found on a trunk net. The
tree builder drives each gated clock below its gate and the ungated branch
below its buffer, with clusters of at most 8 sinks, at most 60 um across,
and buffers at most 200 um apart, so that every driver in the tree has a
fanout of 8 or less. ``ring_clk`` gets a tree of its own from its pin on
the north edge.

The tree builder does not balance the gated trees against each other, so
the script does. After the tree is built, each unit's mean register
latency is read at the slow corner, and buffers (sg13g2_buf_4) are placed
right after the faster gates, and ahead of the ungated branch, until every
branch is within 0.12 ns of the slowest. The balance buffers stand below
the gates rather than on the trunk, because the router wires a net between
two abutting buffers on Metal2 and Metal3 whatever its layer range. Each
unit gate and trunk buffer keeps two free sites on either side and stands at
least 8 um from every TopMetal1 strap. The grid drops a via stack from each
strap to every row rail, and beside such a column the double-width trunk
reached its pins only by jogs of 5.8 to 9.6 um on Metal3.

A trunk net carries over 1,500 um of Metal4 and Metal5 to gate inputs of
0.40 um2 (sg13g2_slgcp_1 CLK), which breaks the kit's cumulative antenna
ratio of 200. Each load pin of a trunk net (gates, branch buffers, the root
buffer and a balance buffer on the trunk) therefore gets one antenna diode
(sg13g2_antennanp, 2.0 um2 of diffusion, which raises the net's limit to
about 40,000) abutting the side of its cell nearest the input pin. The
clock tree script legalizes each load once more with room for the diode
and fixes both. Without them, the antenna repair at global route placed
diodes wherever the fixed gates left room, up to nine rows away, and the
trunk reached them by 6.7 um of Metal2 (run R1). The table below gives the gate
positions in core coordinates and the latencies from the clock pin, read
on placed wires at the slow corner after repair, from the clock tree stage
of P5.

.. table:: Clock branches

   ==================== ========= ================= ======== =========== ===========
   branch               registers gate x, y (um)    buffers  mean (ns)   spread (ns)
   ==================== ========= ================= ======== =========== ===========
   u_defect             766       552.0, 895.9      4        2.991       2.836-3.150
   u_histogram          458       1884.0, 567.0     6        2.954       2.830-3.063
   u_palette            83        2188.8, 627.5     9        2.992       2.987-2.999
   u_regs               325       1005.1, 551.9     8        3.015       2.994-3.034
   u_sensor_if          55        601.4, 699.3      8        2.945       2.933-2.970
   u_spatial            2,331     1119.4, 884.5     8        3.002       2.834-3.192
   u_temporal           1,632     1357.4, 449.8     5        2.972       2.803-3.034
   u_tonemap            108       2139.8, 899.6     9        2.967       2.943-2.998
   ungated              41        (1471.2, 22.7)    11       2.941       2.911-3.014
   ring_clk             151       north pin         2        1.321       1.269-2.031
   ==================== ========= ================= ======== =========== ===========

The buffer column counts the balance and advance buffers between each gate
and its register tree, for the ungated branch those ahead of its buffer,
and for ``ring_clk`` its leaf buffers. A register clock pin that reads
above 0.20 ns of transition at the slow corner on placed wires gets a
buffer of its own beside it, which keeps it below the 150 ps that the
typical corner allows. The two stages of the ring reset synchroniser, at
the end of long leaf wires, are the only such pins and are clocked latest in
their domain. The mean register latencies of the ``pix_clk`` branches lie
within 0.08 ns of each other, inside the 0.12 ns that the script allows.
The register trees are deep because the spatial unit alone clocks 2,331
registers over about 1,200 um. The port budgets count from the mean
register arrival, so the latency itself costs no port time.

Each SRAM clock pin is taken off the register tree before the tree is
built and driven from its own buffer (sg13g2_buf_8) beside its unit's
gate. The macro clock must arrive 0.5 to 1.0 ns ahead of the mean of its
unit's registers. The SRAM inputs need 0.91 ns of hold at the slow corner
with sharp edges, against a flop's 0.27 ns clock-to-output, so an advance
of 0.64 ns or more leaves the hold to the uncertainty and the derates. The
script keeps every advance between 0.55 and 0.95 ns, 50 ps inside the
window, so that routed wires do not carry it out. Where a macro is too
late, buffers go between the gate and the register tree, and where it is
too early, into the macro's branch. The advances of P5 are given below.

.. table:: SRAM clock advance

   ======================= ============ ==============
   macro pin               arrival (ns) advance (ns)
   ======================= ============ ==============
   LB0 A_CLK               2.251        0.740
   LB1 A_CLK               2.188        0.804
   DL A_CLK                2.288        0.703
   LB2 A_CLK               2.156        0.846
   LB3 A_CLK               2.285        0.717
   LB4 A_CLK               2.370        0.632
   LB5 A_CLK               2.217        0.785
   HIST A_CLK              2.289        0.666
   HIST B_CLK              2.285        0.670
   TT A_CLK                2.336        0.631
   PAL A_CLK               2.320        0.673
   ======================= ============ ==============

Every advance lies in the window. LB4 and TT come to 0.632 and 0.631 ns,
9 ps short of 0.64 ns, and the hold repair covers the difference on their
input paths where it is needed. Hold
repair after the tree added 207 buffers, of which 34 drive SRAM inputs, and
after global routing the layout holds 458, of which 64 drive SRAM inputs.
These advances are read on placed wires. The figures on the routed and
extracted tree have not been measured.

After balancing, ``flow/clock_trim.tcl`` removes the tree builder's dummy
loads and sizes the buffers of the last two levels down to the smallest
size that keeps every clock pin under 0.15 ns at placement, which leaves
room for the 0.20 ns sink aim after routing. The stage stops if an SRAM
clock advance then lies outside 0.55 to 0.95 ns.

An SRAM branch longer than 600 um gets a second buffer (sg13g2_buf_8)
halfway along, counted first along the gate's row and then up the macro
pin's column, so that it stands in the band between the macro rows. With
one buffer at the gate, LB3's clock pin read 0.238 ns at the slow corner in
release run R4, at the end of 1,089 um of wire, against the 0.20 ns sink
aim. Six branches are that long (DL, LB0 and LB2 to LB5). The final report
lists the slew of every SRAM clock pin at the slow corner and names the
worst one against the aim.

9. Floorplan check
==================

scripts/check_floorplan.tcl holds the placed database to this floorplan in
CI. It checks the points below.

.. table:: Floorplan check

   ===================== ===========================================================
   item                  rule
   ===================== ===========================================================
   starting utilization  45% within 0.1 points
   placed utilization    at most the synthesised cells plus 10%, plus the scan step
                         of every flop, and the macros
   macros                inside the core, on the site and row grid, planned row and
                         orientation, fixed, flush with their core edge
   channels              at least 40 um between any two macros that face each other
   read data capture     every load of an SRAM DOUT pin within 50 um of that pin
   keep-outs             a hard blockage over each macro and its halo
   pins                  on the die edge inside their opening, at or below Metal5
   routing layers        the flow's range within Metal1 to Metal5, top Metal5
   scan                  every flop a scan flop, and once stitched, eight chains
                         from scan_in to scan_out that hold every scan flop
   ===================== ===========================================================

Rounding the core to whole sites and rows changes its area by at most half a
row along its width and half a site along its height, which is 0.13% of the
area here and moves the utilization by at most 0.06 points. The tolerance of
0.1 points covers that. The scan step is the difference between
sg13g2_sdfrbpq_1 and sg13g2_dfrbpq_1, 3.84 x 3.78 um, or 14.5 um\ :sup:`2`
a flop. The allowance of 10% of the synthesised area covers the port and
repair buffers that placement adds, since the synthesised area already
holds the shared tie cells. On P5 they came to 6.9% of it.

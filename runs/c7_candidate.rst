.. ---------------------------------------------------------------------------
.. c7_candidate.rst    Trial H2 and candidate C7 of release 2.1
.. ---------------------------------------------------------------------------

==========================================================
H2 and C7: the store FIFO's ready select
==========================================================

Release 2.0 closed at 125 MHz with its worst setup path in both grades
from ``dma_wr_ready`` through the store FIFO's pop decode into the port
register ``u_temporal.dma_wr_data[12]``, at +0.012 ns in the flow's reading
of C6 and +0.221 ns by the sign-off command. Commit 7820581 moves every
register that a pop reaches behind a select driven by the live ready
(specification section 3.4). Both runs below are the flow on 8 threads with
``SPEED_GRADE=125`` from that RTL into the working build folder.

Every slack figure is the worst setup slack of a class at the slow corner
in function mode from ``make classes STAGE=...`` (``flow/path_classes.tcl``).
The tree and global route stages time propagated clocks on estimated
wires, and the final stage reads the extracted SPEF.

1. Synthesis
============

The 36 registers (17 head bits, ``dma_wr_valid``, six count bits and six
bits of each index) take one of two next states, both worked out from
registers, and ``u_ready_select`` chooses between them. A first netlist
with the two states on kept wires inside the FIFO left 18 of the 36 D pins
behind a ``sg13g2_mux2``: ABC reads through a kept wire, and Yosys turned
the select of the read indexes into a load enable and folded ready back
into the enable logic. With the select as a module of its own that
synthesis maps apart and then flattens (``MAP_APART`` in ``flow/flow.mk``),
all 36 D pins sit behind a mux whose select comes from the port through
buffers alone, and the final netlist has one module. Synthesis gave 31,231
cells with the ten SRAMs (release 2.0: 31,069), of which ``u_temporal`` 5,077
(4,953).

2. Trial H2: a hold delay on the shared tree
============================================

H2 was the flow of commit 7820581. At the tree stage the class read only
+0.162 ns (C6: +0.099 ns), and +0.160 ns at global route, where H1's form
of the change had read +0.653 ns at the tree stage. The path showed why:

.. code-block:: text

   4.000    6.890 ^ input external delay
   0.136    7.026 ^ dma_wr_ready (in)
   0.927    7.953 ^ hold11368/X (sg13g2_dlygate4sd3_1)
   0.342    8.299 ^ fanout3096/X (sg13g2_buf_1)
   0.389    8.691 ^ fanout3094/X (sg13g2_buf_1)
   0.518    9.214 ^ fanout3093/X (sg13g2_buf_1)
   0.423    9.639 v u_temporal.u_store_fifo.u_ready_select._17_/X (sg13g2_mux2_1)
            9.640   data arrival time

The tree stage's ``repair_timing -hold`` had put a delay cell on the port's
own net, in front of 21 of the 36 registers, the head among them, because
two read index bits were 0.01 ns short of its 0.05 ns margin. The select
leaves one gate between the tree and each register, so the port's hold at
the fast corner is thin by construction (0.10 to 0.32 ns on the tree
stage's estimate), and a delay on the shared tree is paid by every setup
path behind it. With the cell removed in a scratch session on H2's tree
stage, the head read +1.13 ns and the worst hold +0.04 ns. H2 was stopped
in detailed routing.

Commit 43086d4 keeps hold repair off the buffer tree of each port in
``HOLD_FREE_INPUTS`` (``dma_wr_ready``) in the tree, global route and eco
stages: ``hold_guard`` in ``flow/corners.tcl`` marks the tree's nets
dont_touch around ``repair_timing -hold``, so that a delay lands on its own
endpoint's net. In the scratch session, the hold repair then put the delay
cells behind the two index bits' muxes and left the head at +1.13 ns.

3. Candidate C7
===============

C7 is the flow of commit 43086d4, restarted at the tree stage on H2's
placement, with every stage script and setting before it unchanged. The
class reads +1.211 ns on the extracted wires, against +0.012 ns on C6.

.. table:: ``dma_wr_ready`` class by register group (ns)

   ============== ========= ========= ========= ========= ========= ========= =========
   group          C6 tree   C6 route  C6 final  H2 tree   C7 tree   C7 route  C7 final
   ============== ========= ========= ========= ========= ========= ========= =========
   head           +0.099    -0.027    +0.012    +0.162    +1.125    +1.141    +1.211
   head valid     +1.797    +1.848    +1.829    +1.844    +1.840    +1.922    +1.259
   count          +1.102    +1.062    +1.078    +1.670    +1.666    +1.748    +1.220
   write index    +1.227    +1.164    +1.225    +0.526    +1.489    +1.516    +1.266
   read index     +1.032    +0.954    +1.073    +0.508    +1.409    +1.474    +1.515
   ============== ========= ========= ========= ========= ========= ========= =========

The worst endpoint of each group on C7's extracted wires is
``dma_wr_data[7]``, ``dma_wr_valid``, ``store_count[1]``,
``u_store_fifo.write_index[5]`` and ``u_store_fifo.read_index[3]``. The
head valid, count and index groups lose 0.3 to 0.7 ns from global route to
the final stage, because the global route and eco stages' hold repair, to
their wider margins of 0.12 and 0.10 ns, put delay cells behind some of
their muxes. On C6 (R7's layout) and C5 the class ran through the decode
(``dma_wr_data[12]`` at +0.012 and +0.388 ns on the extracted wires).

``make select-query STAGE=final`` lists the 36 registers. Each sits behind
a ``sg13g2_mux2_1`` or ``sg13g2_mux2_2`` whose select comes from
``dma_wr_ready`` through one to three ``sg13g2_buf_1`` and no other cell.
Fourteen of them have a hold delay cell between the mux and the D pin:

.. code-block:: text

   register                                     select         delays select from dma_wr_ready
   u_temporal.dma_wr_data[0]$_DFF_PN0_          sg13g2_mux2_1  1      port, 1 buffers: sg13g2_buf_1
   u_temporal.dma_wr_data[7]$_DFF_PN0_          sg13g2_mux2_1  0      port, 3 buffers: sg13g2_buf_1 sg13g2_buf_1 sg13g2_buf_1
   u_temporal.dma_wr_valid$_DFF_PN0_            sg13g2_mux2_2  1      port, 1 buffers: sg13g2_buf_1
   u_temporal.store_count[1]$_DFF_PN0_          sg13g2_mux2_2  1      port, 1 buffers: sg13g2_buf_1
   registers behind the select: 36, others: 0

The same query fails on C6's final database (0 of 36 behind a select).

4. Sign-off of C7
=================

Both configurations passed whole in runs with ``--record``, which wrote the
``kuban_isp_125`` and ``kuban_isp`` rows of ``runs/signoff.csv``. Every own
check passed on the database.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 709 s
   PASS  drc           3 of 3 items passed, 2937 s
   SIGNOFF PASS kuban_isp_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kuban_isp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Sign-off figures of C7 and C6

   ================================== ============== ============== ============== ==============
   figure                             C7, 125 MHz    C7, 100 MHz    C6, 125 MHz    C6, 100 MHz
   ================================== ============== ============== ============== ==============
   setup, function, slow              +0.277 ns      +2.277 ns      +0.221 ns      +1.221 ns
   setup, function, typical           +2.349 ns      +3.349 ns      +1.742 ns      +2.742 ns
   setup, function, fast              +2.843 ns      +3.843 ns      +2.469 ns      +3.469 ns
   hold, worst (fast)                 +0.120 ns      +0.120 ns      +0.117 ns      +0.117 ns
   standard-cell power                22.38 mW       17.96 mW       22.30 mW       17.89 mW
   power                              29.52 mW       23.67 mW       29.44 mW       23.61 mW
   placed cells                       38,895         38,895         39,034         39,034
   ================================== ============== ============== ============== ==============

The worst setup path of both grades at the slow corner is now the TT read
(``u_tonemap.u_tt.u_macro/A_DOUT[5]`` into ``u_tonemap.tt_rdata[5]``),
which the flow reads at +0.267 ns (C6 +0.275, C5 +0.277 ns). At the typical
and fast corners, where the SRAM reads are short, the worst is still
``dma_wr_ready`` into ``store_count[1]``. The flow's worst class on the
extracted wires is the spatial weight select into ``product_mid`` at
+0.138 ns (C6 +0.200, C5 +0.193 ns), an RTL path that this change does not
touch and that moves by about 0.06 ns between builds. The 100 MHz worst
rose by 1.056 ns, past the record's 2% of the period, so the candidate was
recorded in both grades before the release run.

.. table:: Own checks on C7

   ===================== ======== =================================================
   check                 result   figure
   ===================== ======== =================================================
   check_trunk           PASS     4 trunk nets, 8 unit gates, 0.40 um on Metal4 and
                                  Metal5, no bank gate on a trunk net
   check_trunk_fail      PASS     fails on the copy with a bank gate on the trunk
   check_clock_slew      PASS     0.318 ns worst (slow), 9,526 pins a mode and corner
   check_tm2_spacing     PASS     no TopMetal2 line over 5 um wide
   check_size            PASS     38,895 cells (band 38,220 to 39,780), 45.01%
   idle_power            PASS     4.0% at 125 MHz (0.892 of 22.53 mW), 4.3% at
                                  100 MHz (0.769 of 18.08 mW)
   ecc_guard_fail        PASS     cut and frame_err fail on their own guard alone
   scan_shift            PASS     8 chains, 5,952 registers
   reset_x               PASS     no control output unknown after reset
   equiv_release         PASS     7 units against release 2.0, temporal in 48 s,
                                  spatial in 281 s
   equiv_release_fail    PASS     entry gate (153 s), count select (142 s) and
                                  spatial weight gate (191 s) trials fail
   ===================== ======== =================================================

The placed cells fell by 139 against C6 although synthesis gave 162 more
(31,221 against 31,059 without the macros):
the hold buffers fell from 1,022 to 839 and the repair and port buffers
from 5,044 to 4,933, while logic and flops rose from 29,726 to 29,862, the
clock cells from 1,759 to 1,773 and the scan hop buffers from 108 to 121,
and the antenna diodes fell from 108 to 100. The die is 2,326.08 by 1,568.70 um
(3,648,922 um2), 0.96 um wider than C6's, because the core is sized from
the larger synthesis at 45%.

5. Stricter antenna deck
========================

The kit's antenna deck, made stricter as ``signoff help closing`` gives it
for ihp-sg13g2 (a diode counts only where it joins the gate's net on the
layer being judged), was run with klayout on C7's GDS on 4 threads in
994 s. Each gate that it flags was mapped to the nearest input pin of the
cell that holds it on C7's database. None is over 220, so no flow change
was made. Two gates lie between 200 and 220, both from Metal3 up:

.. table:: Gates over a cumulative ratio of 200, C7

   ======= ================================================ ============================
   ratio   gate                                             net
   ======= ================================================ ============================
   205.9   ``u_spatial.u_lb2.u_macro`` pin A_BIST_DIN[1]    ``u_spatial._15228__1161``
   200.7   ``fanout11856`` (sg13g2_buf_1) pin A             ``u_histogram._1210_``
   ======= ================================================ ============================

On R7's GDS (release 2.0) the same run found two others, 214.4 at TT's
A_MEN and 201.2 at a clock pin in ``u_defect``.

6. What failed or went unchecked
================================

- H2 missed its class by its own hold repair (section 2) and was stopped in
  detailed routing.
- On C7's extracted tree the histogram bank registers lie 0.125 ns before
  the rest of their unit, outside the 0.12 ns balance step that the tree
  stage aims the spatial bank into. Only the spatial bank has a target.
- The sign-off command does not report the ``dma_wr_ready`` class as such,
  so its figure is the flow's.
- The gate-to-net mapping of the antenna list is by nearest pin, not by
  extraction of the GDS.

.. ---------------------------------------------------------------------------
.. c8_candidate.rst    Candidate C8 of release 2.2
.. ---------------------------------------------------------------------------

==========================================================
C8: ROW_EXTRA after a long last row
==========================================================

Release 2.1 lost a STATUS event that specification section 3.1 requires.
``sensor_if`` cleared ``extra_check`` on LINE_LONG, and for the last row
LINE_LONG fires in completion at pixel W + 1, so nothing set the flag
again before the next ``sen_sof`` and every later pixel went unreported.
Commit 0300b3d adds the register ``long_row``, which holds through the
long row's own pixels after column W - 1 and masks ROW_EXTRA for them
alone, and clears ``extra_check`` only on a frame start, an ignored frame
start and RUN at 0. ``long_row`` is a term of the unit's clock gate enable.

C8 is the flow of commit 7bf4cc2 on 8 threads with ``SPEED_GRADE=125``,
from synthesis, into the working build folder. Its sign-off runs with
``--record`` wrote the rows of commit 759ba7c.

1. The ring run
===============

The locked testbench's ``ring`` run sends a 16 x 8 frame whose last row
has 19 pixels with ``sen_eol`` on the 19th, then 16 pixels without
``sen_sof``, and reads STATUS after 3,000 idle cycles. On the release 2.1
RTL (``signoff run ... --only design,bench`` on a copy of the tree with
``rtl/sensor_if.sv`` of commit b8d3017) it fails:

.. code-block:: text

   MISMATCH at 411388.0 ns: register 0009 reads 00000122, expected 00000006 (mask 0000001f)
   BENCH FAIL

With the mend all 16 bench items pass, and so do coverage and mutants
(``--only lock,design,bench,coverage,mutants``), so none of the rows that
covered the failure in ``tb/pending`` is kept.

2. New run or ECO
=================

The mend adds a flop (a scan flop in the netlist) and a term of a clock
gate enable. The flow's ECO is its ``eco`` stage, which repairs slew,
capacitance and timing on the routed database. The functional ECO of
release 1.3 needed a frozen build of the start release, cone copying, a
placed and stitched flop, incremental routing and a sign-off configuration
of its own, and it left the mainline with release 2.0, whose start design
no longer exists there. A full run takes about 25 minutes from synthesis
to the final database and rebuilds the release from its committed files, so C8 is a new
run of the whole flow. The core is sized from synthesis at 45%, and the
die and pins came out as release 2.1's (section 6).

3. Global route stage
=====================

The first pass stopped in the global route stage after the hold and
electrical repair:

.. code-block:: text

   [INFO GRT-0012] Found 0 antenna violations.
   [ERROR ANT-0008] No detailed or global routing found. Run global_route or detailed_route first.

Probes on the tree stage's database showed that ``check_antennas`` ran
after ``global_route`` and after ``repair_antennas`` alone, and failed
once the resizer's hold and electrical repair had run on global-route
parasitics, although ``repair_antennas`` still worked there. Commit
2d98a8b puts those repairs between ``global_route -start_incremental`` and
``-end_incremental``, with a ``detailed_placement`` before the end, so the
nets they touch are routed again before the antenna repair. The check then
ran (96 violations before repair, 0 after) and the stage repaired setup to
+0.002 ns and fast hold to +0.120 ns. The stage's other commands and
settings are unchanged.

4. Flow figures
===============

The stages took 22 minutes from synthesis to the eco stage (detailed
routing 742 s, eco 163 s, tree 169 s). Every figure below is the flow's
worst setup slack at the slow corner on the extracted wires (``make
classes STAGE=final``).

.. table:: Classes on the extracted wires, 125 MHz, slow corner (ns)

   ================================== ========= ========= =======================================
   class                              C7 (R8)   C8        worst endpoint on C8
   ================================== ========= ========= =======================================
   read DL                            +0.283    +0.231    ``u_defect.tbl_rdata[16]``
   spatial weight into product_mid    +0.138    +0.233    ``u_spatial.product_mid[98]``
   read TT                            +0.267    +0.275    ``u_tonemap.tt_rdata[9]``
   read HIST                          +0.454    +0.460    ``u_histogram.hist_rdata[17]``
   ``dma_wr_ready``, head             +1.211    +1.398    ``u_temporal.dma_wr_data[14]``
   ``dma_wr_ready``, head valid       +1.259    +1.461    ``u_temporal.dma_wr_valid``
   ``dma_wr_ready``, count            +1.220    +1.790    ``u_temporal.store_count[4]``
   ``dma_wr_ready``, write index      +1.266    +1.190    ``u_store_fifo.write_index[4]``
   ``dma_wr_ready``, read index       +1.515    +1.338    ``u_store_fifo.read_index[5]``
   ================================== ========= ========= =======================================

The ``dma_wr_ready`` class keeps its target of +0.40 ns with +1.190 ns.
``make select-query STAGE=final`` lists all 36 registers behind a
``sg13g2_mux2`` whose select comes from the port through one to three
buffers (a ``sg13g2_buf_4`` next to the port, then ``sg13g2_buf_1``), and
one of them (``store_count[4]``) has a hold delay cell after its mux (14
on C7). The histogram bank registers lie 0.170 ns before the rest of
their unit on the extracted tree (0.125 ns on C7), and the spatial bank,
the one held to the 0.12 ns balance step, lies 0.055 ns before.

5. Sign-off of C8
=================

Both configurations passed whole in runs with ``--record``, and every own
check passed on the database.

.. code-block:: text

   PASS  slack        39 of 39 items passed, 264 s
   PASS  gatesim      24 of 24 items passed, 405 s
   PASS  lvs          14 of 14 items passed, 658 s
   PASS  drc           3 of 3 items passed, 1501 s
   SIGNOFF PASS kuban_isp_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kuban_isp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Sign-off figures of C8 and R8

   ================================== ============== ============== ============== ==============
   figure                             C8, 125 MHz    C8, 100 MHz    R8, 125 MHz    R8, 100 MHz
   ================================== ============== ============== ============== ==============
   setup, function, slow              +0.247 ns      +2.176 ns      +0.277 ns      +2.277 ns
   setup, function, typical           +2.239 ns      +3.239 ns      +2.349 ns      +3.349 ns
   setup, function, fast              +2.779 ns      +3.779 ns      +2.843 ns      +3.843 ns
   setup, shift, slow                 +3.588 ns      +5.588 ns      +3.491 ns      +5.491 ns
   hold, worst (fast)                 +0.123 ns      +0.123 ns      +0.120 ns      +0.120 ns
   standard-cell power                22.26 mW       17.86 mW       22.38 mW       17.96 mW
   power                              29.40 mW       23.57 mW       29.52 mW       23.67 mW
   placed cells                       38,876         38,876         38,895         38,895
   ================================== ============== ============== ============== ==============

The worst setup path at the slow corner is the DL read
(``u_defect.u_dl.u_macro/A_DOUT[16]`` into ``u_defect.tbl_rdata[16]``) in
both grades, and at the typical and fast corners ``dma_wr_ready`` into
``u_store_fifo.write_index[4]``. Every figure lies within the record's 2%
of R8's, but the rows were written again so that they are C8's.

.. table:: Own checks on C8

   ===================== ======== =================================================
   check                 result   figure
   ===================== ======== =================================================
   check_trunk           PASS     4 trunk nets, 8 unit gates, 0.40 um on Metal4 and
                                  Metal5, 106 bank gates, none on a trunk net
   check_trunk_fail      PASS     fails on the copy with a bank gate on the trunk
   check_clock_slew      PASS     0.322 ns worst (slow), 9,481 pins a mode and corner
   check_tm2_spacing     PASS     no TopMetal2 line over 5 um wide
   check_size            PASS     38,876 cells (band 38,220 to 39,780), 45.01%
   idle_power            PASS     4.1% at 125 MHz (0.914 of 22.41 mW), 4.4% at
                                  100 MHz (0.786 of 17.98 mW)
   ecc_guard_fail        PASS     cut and frame_err fail on their own guard alone
   scan_shift            PASS     8 chains, 5,953 registers
   reset_x               PASS     402 checks, no control output unknown
   equiv_release         PASS     8 units against release 2.1, sensor_if in 30 s
                                  with ``evt_row_extra`` left out, spatial in 94 s
   equiv_release_fail    PASS     entry gate (47 s), count select (46 s), spatial
                                  gate (55 s) and LINE_LONG (1 s) trials fail
   ===================== ======== =================================================

6. Cells, die and pins
======================

Synthesis gave 31,188 cells without the ten SRAMs (R8: 31,221), of which
``u_sensor_if`` 344. C8 places 38,876 cells (718,620 um2). Against R8 the
hold buffers rose from 839 to 947 and the repair and port buffers fell
from 4,933 to 4,874. The core is sized from the synthesised area
(555,420 um2 at 45%) to the same grid as release 2.1, so the die is again
2,326.08 by 1,568.70 um (3,648,922 um2). The 130 signal pins and 44
supply shapes of C8's final database were compared with those of the
power grid stage's database of the release 2.1 RTL, built here from commit
b8d3017 to that stage: the die and every pin's layer and rectangle are
equal.

7. Stricter antenna deck
========================

The stricter copy of the kit's antenna deck (``signoff help closing``,
section ihp-sg13g2) was run with klayout on C8's GDS on 4 threads in
423 s. It flags two gates, both inside SRAMs, and none over 220, so no
flow change was made. Each was mapped to the nearest input pin of the
macro that holds it.

.. table:: Gates over a cumulative ratio of 200, C8

   ======= ========================================== ============================= ================
   ratio   macro                                      nearest input pin, net        from
   ======= ========================================== ============================= ================
   217.9   ``u_spatial.u_lb3.u_macro``                A_MEN (14.8 um), ``net8710``  Metal2 (206.4)
   201.5   ``u_defect.u_lb1.u_macro``                 A_DIN[22] (6.4 um),           Metal4
                                                      ``net9409``
   ======= ========================================== ============================= ================

8. What failed or went unchecked
================================

- The first flow pass stopped in the global route stage (section 3).
- The gates of the antenna list lie inside SRAMs and were mapped to the
  nearest macro pin, up to 14.8 um away, not by extraction of the GDS.
- The histogram bank registers lie 0.170 ns before the rest of their unit,
  outside the 0.12 ns balance step that only the spatial bank is held to.
- The proof against release 2.1 leaves ``evt_row_extra`` out and assumes
  that RUN changes only with ``run_toggle`` (doc/verification.rst section
  9.2). Only the ``ring`` run checks the new ROW_EXTRA events.
- The pins were compared with a power grid stage database of the 2.1
  RTL, not with R8's LEF, whose build folder this machine does not hold.

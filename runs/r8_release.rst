.. ---------------------------------------------------------------------------
.. r8_release.rst    Release run R8 of release 2.1
.. ---------------------------------------------------------------------------

==========================================================
R8: release run of release 2.1, clean checkout
==========================================================

Release 2.1 is release 2.0's function with the store FIFO's state
registers behind a select driven by the live ``dma_wr_ready``, implemented
afresh at 125 MHz and signed off twice from one database: as the 125 MHz
grade (``signoff/kuban_isp_125.toml``) and as the 100 MHz grade
(``signoff/kuban_isp.toml``). Trial H2 and candidate C7
(``runs/c7_candidate.rst``) preceded it, and C7 recorded both grades in
``runs/signoff.csv``, which commit 21de33c holds.

R8 is ``make signoff``, ``make release``, ``make views``,
``make views-check`` and ``make handoff`` in a fresh clone of commit
21de33c, with its build folder a link to an empty folder, on 8 threads.
``make signoff`` built the block from synthesis to GDS in 38 minutes and
ended without an error after 93 minutes, with both sign-off runs and every
own check beside each other. R8's final database, DEF and netlist equal
C7's byte for byte, its SPEF files differ only in their date lines, and its
GDS equals C7's record for record apart from the dates in its library and
structure headers. ``make views`` (3 minutes) and ``make views-check``
(2 minutes) ran beside ``make release`` (18 minutes). The five make
targets took 111 minutes from the start of ``make signoff`` to the end of
``make handoff``.

1. Verdicts
===========

The sign-off command passed both configurations whole, DRC, LVS, goals and
record included, each against the rows that C7 recorded in
``runs/signoff.csv``.

.. code-block:: text

   kuban_isp_125                                   kuban_isp
   PASS  slack      39 of 39 items passed           PASS  slack      39 of 39 items passed
   PASS  power       4 of 4 items passed            PASS  power       4 of 4 items passed
   PASS  mutants     2 of 2 items passed            PASS  mutants     2 of 2 items passed
   PASS  lvs        14 of 14 items passed, 1149 s   PASS  lvs        14 of 14 items passed, 1175 s
   PASS  drc         3 of 3 items passed, 2584 s    PASS  drc         3 of 3 items passed, 2588 s
   PASS  goals       4 of 4 items passed            PASS  goals       4 of 4 items passed
   PASS  record     22 of 22 items passed           PASS  record     22 of 22 items passed
   SIGNOFF PASS kuban_isp_125: 30 passed           SIGNOFF PASS kuban_isp: 30 passed
   (not applicable: frozen, rebuilt, levels, faults, in both)

``make release`` ran the release bars of both configurations, which
passed with the same checks (DRC 1,072 s and 1,082 s, LVS 1,074 s and
1,085 s):

.. code-block:: text

   SIGNOFF PASS kuban_isp_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kuban_isp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed on the one database.

.. table:: Own checks on R8

   ===================== ======== =================================================
   check                 result   figure
   ===================== ======== =================================================
   check_trunk           PASS     4 trunk nets, 8 unit gates, 0.40 um on Metal4 and
                                  Metal5, 106 bank and stage gates, none on a trunk
   check_trunk_fail      PASS     fails on the copy with a bank gate on the trunk
   check_clock_slew      PASS     0.318 ns worst (slow), 9,526 pins a mode and corner
   check_tm2_spacing     PASS     no TopMetal2 line over 5 um wide
   check_size            PASS     38,895 cells (band 38,220 to 39,780), 45.01% at
                                  the start, 49.67% as placed
   idle_power            PASS     4.0% at 125 MHz, 4.3% at 100 MHz
   ecc_guard_fail        PASS     cut and frame_err fail on their own guard alone,
                                  the real case passes (7,135 checks)
   scan_shift            PASS     8 chains, 5,952 registers
   reset_x               PASS     402 checks, no control output unknown
   equiv_release         PASS     kuban_isp, temporal (43 s), defect (8 s),
                                  histogram (3 s), spatial (233 s), tonemap, regs
                                  against release 2.0
   equiv_release_fail    PASS     entry gate (87 s), count select (117 s) and
                                  spatial weight gate (121 s) trials fail
   ===================== ======== =================================================

``make views-check`` passed all eight checks (two modes, two corners, two
grades), with 498 or 500 port figures each and none beyond 2%. The own
checks are eleven make targets, as on R7.

2. Slack
========

The worst slack of each mode and corner, in ns, from the sign-off
command. Hold is the same in both grades, because only the function
mode's period and the pix_clk port budgets differ.

.. table:: Worst setup and hold slack, R8 (ns)

   ======= ====== ======== ======== ======== ======== ======== ========
   grade   mode   setup    setup    setup    hold     hold     hold
                  slow     typ      fast     slow     typ      fast
   ======= ====== ======== ======== ======== ======== ======== ========
   125 MHz func   +0.277   +2.349   +2.843   +0.288   +0.210   +0.120
   125 MHz shift  +3.491   +5.330   +6.309   +0.288   +0.210   +0.120
   100 MHz func   +2.277   +3.349   +3.843   +0.288   +0.210   +0.120
   100 MHz shift  +5.491   +7.330   +8.309   +0.288   +0.210   +0.120
   ======= ====== ======== ======== ======== ======== ======== ========

The worst setup path of function mode at the slow corner is the TT read
(``u_tonemap.u_tt.u_macro/A_DOUT[5]`` into ``u_tonemap.tt_rdata[5]``) in
both grades, and at the typical and fast corners ``dma_wr_ready`` into
``u_temporal.store_count[1]``. The SRAM read moves by the whole 2.0 ns
between the grades. Release 2.0's worst path, from ``dma_wr_ready``
through the pop decode into ``u_temporal.dma_wr_data[12]`` at +0.221 ns, no
longer exists, and the port's paths at the slow corner read +1.211 ns or
more in the flow (section 3).
The worst path of shift mode is the crossing from the ring node into the
settings of ``regs``.

3. The store stream ready class
===============================

The class from ``dma_wr_ready`` is read by ``make classes STAGE=final`` on
the flow's extracted wires at 125 MHz (target +0.40 ns), with the worst
endpoint of each register group. C5, C6 and R7 ran the path through the
pop decode.

.. table:: ``dma_wr_ready`` class on the extracted wires, slow corner (ns)

   ============== ========= ========= =============== =======================================
   group          C5        C6, R7    R8, 125 MHz     worst endpoint on R8
   ============== ========= ========= =============== =======================================
   head           +0.388    +0.012    +1.211          ``u_temporal.dma_wr_data[7]``
   head valid     +1.791    +1.829    +1.259          ``u_temporal.dma_wr_valid``
   count          +1.073    +1.078    +1.220          ``u_temporal.store_count[1]``
   write index    +1.205    +1.225    +1.266          ``u_temporal.u_store_fifo.write_index[5]``
   read index     +1.054    +1.073    +1.515          ``u_temporal.u_store_fifo.read_index[3]``
   ============== ========= ========= =============== =======================================

At 100 MHz the same wires read 1.0 ns more in every group (+2.211 ns on
the head), because the port budget grows by 1.0 ns and the period by
2.0 ns. The class that binds after the change is the TT read by the
sign-off command (+0.277 ns at 125 MHz) and the spatial weight select into
``product_mid`` by the flow, as the table below gives for the builds of
both releases. Both are paths of units that release 2.1 does not change,
and both move by some hundredths of a nanosecond between builds, so the
125 MHz worst by sign-off rose above release 2.0's +0.221 ns.

.. table:: Classes after the change, flow on the extracted wires (ns)

   ================================== ========= ========= =========
   class                              C5        C6, R7    R8
   ================================== ========= ========= =========
   read TT                            +0.277    +0.275    +0.267
   spatial weight into product_mid    +0.193    +0.200    +0.138
   read DL                            +0.226    +0.236    +0.283
   read HIST                          +0.457    +0.485    +0.454
   ``dma_wr_ready``                   +0.388    +0.012    +1.211
   worst setup by sign-off, 125 MHz   +0.241    +0.221    +0.277
   ================================== ========= ========= =========

``make select-query STAGE=final`` found every one of the 36 registers
behind a mux whose select comes from ``dma_wr_ready`` through one to three
``sg13g2_buf_1``, with a hold delay cell between the mux and the D pin on
14 of them, and fails on R7's database, where none is.

.. code-block:: text

   register                                     select         delays select from dma_wr_ready
   u_temporal.dma_wr_data[7]$_DFF_PN0_          sg13g2_mux2_1  0      port, 3 buffers: sg13g2_buf_1 sg13g2_buf_1 sg13g2_buf_1
   u_temporal.dma_wr_valid$_DFF_PN0_            sg13g2_mux2_2  1      port, 1 buffers: sg13g2_buf_1
   u_temporal.store_count[1]$_DFF_PN0_          sg13g2_mux2_2  1      port, 1 buffers: sg13g2_buf_1
   u_temporal.u_store_fifo.write_index[5]$_DFF_PN0_ sg13g2_mux2_1  0      port, 1 buffers: sg13g2_buf_1
   u_temporal.u_store_fifo.read_index[3]$_DFF_PN0_ sg13g2_mux2_1  1      port, 1 buffers: sg13g2_buf_1
   registers behind the select: 36, others: 0

4. Power
========

Power is read at the slow corner over the sustained frames of the workload
run, at the grade's clock (the 125 MHz run takes ``+period_ns=8``).

.. table:: Power against the goals of each grade, R8

   ========================= ============ ============ ============ ============
   figure                    125 MHz      goal         100 MHz      goal
   ========================= ============ ============ ============ ============
   standard cells            22.38 mW     24.25 mW     17.96 mW     19.4 mW
   in all                    29.52 mW     31.37 mW     23.67 mW     25.1 mW
   SRAMs                     7.14 mW      --           5.71 mW      --
   idle / sustained          4.0%         15%          4.3%         15%
   ========================= ============ ============ ============ ============

Against release 2.0 the standard cells take 0.08 mW more at 125 MHz and
0.07 mW more at 100 MHz, of headrooms of 1.95 and 1.51 mW, which leaves
1.87 and 1.44 mW. The static drop is 0.069% on VDD and 0.066% on VSS at
125 MHz, and 0.055% and 0.053% at 100 MHz.

5. Cells, outline and pins
==========================

R8 places 38,895 cells (717,550 um2) in a die of 2,326.08 by 1,568.70 um
(3,648,922 um2, under the goal of 3,703,000 um2), 45.01% utilized at the
start. The die is 0.96 um wider than release 2.0's, because the core is
sized from the larger synthesis at 45%. The cells stay inside the band of
38,220 to 39,780 that specification section 10.5 derives.

.. table:: Cells of release 2.1 against release 2.0 by kind (check_size)

   ============================ ============ ============
   kind                         R7 (2.0)     R8 (2.1)
   ============================ ============ ============
   logic and flops              29,726       29,862
   repair and port buffers      5,044        4,933
   hold buffers                 1,022        839
   clock buffers, gates, loads  1,759        1,773
   tie cells                    1,267        1,267
   scan hop buffers             108          121
   antenna diodes               108          100
   total as placed              39,034       38,895
   ============================ ============ ============

The LEF abstract of R8 was compared with that of R7 pin by pin. Both hold
the same 130 signal pins and two supply pins, in the same order, each on
the same edge and layer with the same shape. The pins moved as the table
below gives.

.. table:: Pins of release 2.1 against release 2.0

   ============ ========= ===== =================================================
   edge         layer     pins  offset against release 2.0
   ============ ========= ===== =================================================
   west         Metal3    17    none
   south        Metal2    39    x +0.48 um
   south        Metal4    1     x +0.48 um (``pix_clk``)
   east         Metal3    35    x +0.96 um with the edge, y unchanged
   north        Metal2    38    x +0.48 um
   supply       TopMetal2 2     east ends of the 44 shapes +0.96 um, the rest
                                unchanged
   ============ ========= ===== =================================================

6. Stricter antenna deck
========================

The stricter copy of the kit's antenna deck (``signoff help closing``,
section ihp-sg13g2) was run with klayout on C7's GDS, which R8's equals
record for record apart from the dates in its library and structure
headers, on 4 threads in 994 s. Each flagged gate was mapped to the
nearest input pin of the cell that holds it on the database. No gate is
over 220, so no flow change was made, and two lie between 200 and 220, from
Metal3 up:

.. table:: Gates over a cumulative ratio of 200, R8

   ======= ================================================ ============================
   ratio   gate                                             net
   ======= ================================================ ============================
   205.9   ``u_spatial.u_lb2.u_macro`` pin A_BIST_DIN[1]    ``u_spatial._15228__1161``
   200.7   ``fanout11856`` (sg13g2_buf_1) pin A             ``u_histogram._1210_``
   ======= ================================================ ============================

The same run on R7's GDS found 214.4 at TT's pin A_MEN and 201.2 at a
clock pin in ``u_defect``, also none over 220.

7. What failed or went unchecked
================================

- The stricter antenna deck was run on C7's GDS, not on R8's own file,
  which differs from it only in the dates of its library and structure
  headers. The gates' nets were found by the nearest pin.
- The DRC density rules were not run at the block.
- The eco stage times the fast corner with the slow corner's aging
  derate, as on release 2.0.
- On the extracted tree the histogram bank registers lie 0.125 ns before
  the rest of their unit, outside the balance step that only the spatial
  bank is held to.
- The ``dma_wr_ready`` class is the flow's figure. The sign-off command
  reports each mode and corner's worst path only.
- The flow times with the kit's Liberty revision 0.1.4 and the sign-off
  command with 0.1.3 (doc/integration.rst).

.. ---------------------------------------------------------------------------
.. r9_release.rst    Release run R9 of release 2.2
.. ---------------------------------------------------------------------------

==========================================================
R9: release run of release 2.2, clean checkout
==========================================================

Release 2.2 is release 2.1's function with ROW_EXTRA set for every pixel
that follows a long last row (specification section 3.1), implemented
afresh at 125 MHz and signed off twice from one database: as the 125 MHz
grade (``signoff/kuban_isp_125.toml``) and as the 100 MHz grade
(``signoff/kuban_isp.toml``). Candidate C8 (``runs/c8_candidate.rst``)
preceded it and recorded both grades in ``runs/signoff.csv``, which commit
759ba7c holds.

R9 is ``make signoff``, ``make release``, ``make views``,
``make views-check`` and ``make handoff`` in a fresh clone of commit
759ba7c beside the locked files, with its build folder a link to an empty
folder, on 8 threads. ``make signoff`` built the block from synthesis to
GDS in 22 minutes and ended without an error after 55 minutes, with both
sign-off runs and every own check beside each other. R9's final database,
DEF and netlist equal C8's byte for byte, its SPEF files differ only in
their date lines, and its GDS equals C8's record for record apart from the
dates in its library and structure headers. ``make views`` (2 minutes)
and ``make views-check`` (1 minute) ran beside ``make release``
(11 minutes). The five make targets took 66 minutes from the
start of ``make signoff`` to the end of ``make handoff``.

An earlier run of the same five targets from a clone of 759ba7c in a
folder without the locked files beside it built the same database and
passed both grades and their release bars with the ``lock`` check not
applicable (29 checks). R9 was run again beside the locked files so that
``lock`` is judged.

1. Verdicts
===========

The sign-off command passed both configurations whole, DRC, LVS, goals and
record included, each against the rows that C8 recorded in
``runs/signoff.csv``.

.. code-block:: text

   kuban_isp_125                                   kuban_isp
   PASS  lock        3 of 3 items passed            PASS  lock        3 of 3 items passed
   PASS  slack      39 of 39 items passed           PASS  slack      39 of 39 items passed
   PASS  power       4 of 4 items passed            PASS  power       4 of 4 items passed
   PASS  mutants     2 of 2 items passed            PASS  mutants     2 of 2 items passed
   PASS  lvs        14 of 14 items passed, 770 s    PASS  lvs        14 of 14 items passed, 759 s
   PASS  drc         3 of 3 items passed, 1598 s    PASS  drc         3 of 3 items passed, 1586 s
   PASS  goals       4 of 4 items passed            PASS  goals       4 of 4 items passed
   PASS  record     22 of 22 items passed           PASS  record     22 of 22 items passed
   SIGNOFF PASS kuban_isp_125: 30 passed           SIGNOFF PASS kuban_isp: 30 passed
   (not applicable: frozen, rebuilt, levels, faults, in both)

``make release`` ran the release bars of both configurations, which
passed with the same checks (DRC 639 s and 642 s, LVS 621 s and
635 s):

.. code-block:: text

   SIGNOFF PASS kuban_isp_125: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS kuban_isp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check passed on the one database.

.. table:: Own checks on R9

   ===================== ======== =================================================
   check                 result   figure
   ===================== ======== =================================================
   check_trunk           PASS     4 trunk nets, 8 unit gates, 0.40 um on Metal4 and
                                  Metal5, 106 bank and stage gates, none on a trunk
   check_trunk_fail      PASS     fails on the copy with a bank gate on the trunk
   check_clock_slew      PASS     0.322 ns worst (slow), 9,481 pins a mode and corner
   check_tm2_spacing     PASS     no TopMetal2 line over 5 um wide
   check_size            PASS     38,876 cells (band 38,220 to 39,780), 45.01% at
                                  the start, 49.70% as placed
   idle_power            PASS     4.1% at 125 MHz, 4.4% at 100 MHz
   ecc_guard_fail        PASS     cut and frame_err fail on their own guard alone,
                                  the real case passes (7,135 checks)
   scan_shift            PASS     8 chains, 5,953 registers
   reset_x               PASS     402 checks, no control output unknown
   equiv_release         PASS     8 units against release 2.1, sensor_if (30 s)
                                  with ``evt_row_extra`` left out, kuban_isp,
                                  temporal (19 s), defect, histogram, spatial
                                  (98 s), tonemap, regs
   equiv_release_fail    PASS     entry gate (43 s), count select (48 s), spatial
                                  weight gate (61 s) and LINE_LONG (1 s) trials fail
   ===================== ======== =================================================

``make views-check`` passed all eight checks (two modes, two corners, two
grades), with 498 or 500 port figures each and none beyond 2%. The own
checks are eleven make targets, as on R8.

2. The ring run and the slack
=============================

The ``ring`` run of the sign-off bench, which reads STATUS 0x0006 after a
long last row and 16 more pixels, passed in both configurations, on the
RTL and in the 24 gate-level runs on both netlists. On the release 2.1 RTL
the same run reads 0x0002 (``runs/c8_candidate.rst`` section 1).

The worst slack of each mode and corner, in ns, from the sign-off
command. Hold is the same in both grades, because only the function
mode's period and the pix_clk port budgets differ.

.. table:: Worst setup and hold slack, R9 (ns)

   ======= ====== ======== ======== ======== ======== ======== ========
   grade   mode   setup    setup    setup    hold     hold     hold
                  slow     typ      fast     slow     typ      fast
   ======= ====== ======== ======== ======== ======== ======== ========
   125 MHz func   +0.247   +2.239   +2.779   +0.306   +0.213   +0.123
   125 MHz shift  +3.588   +5.377   +6.338   +0.306   +0.213   +0.123
   100 MHz func   +2.176   +3.239   +3.779   +0.306   +0.213   +0.123
   100 MHz shift  +5.588   +7.377   +8.338   +0.306   +0.213   +0.123
   ======= ====== ======== ======== ======== ======== ======== ========

The worst setup path of function mode at the slow corner is the DL read
(``u_defect.u_dl.u_macro/A_DOUT[16]`` into ``u_defect.tbl_rdata[16]``) in
both grades, and at the typical and fast corners ``dma_wr_ready`` into
``u_temporal.u_store_fifo.write_index[4]``. The 125 MHz worst is 0.030 ns
below R8's +0.277 ns (the TT read there), because the new build placed
and routed the SRAM read paths afresh: the flow reads the DL class at
+0.231 ns against +0.283 ns on C7, and the TT class at +0.275 against
+0.267 ns (``runs/c8_candidate.rst`` section 4). ``sensor_if`` holds no
path near the worst.

3. The store stream ready class
===============================

The class from ``dma_wr_ready`` is read by ``make classes STAGE=final`` on
the flow's extracted wires at 125 MHz (target +0.40 ns), with the worst
endpoint of each register group.

.. table:: ``dma_wr_ready`` class on the extracted wires, slow corner (ns)

   ============== ========= =============== =======================================
   group          R8        R9, 125 MHz     worst endpoint on R9
   ============== ========= =============== =======================================
   head           +1.211    +1.398          ``u_temporal.dma_wr_data[14]``
   head valid     +1.259    +1.461          ``u_temporal.dma_wr_valid``
   count          +1.220    +1.790          ``u_temporal.store_count[4]``
   write index    +1.266    +1.190          ``u_temporal.u_store_fifo.write_index[4]``
   read index     +1.515    +1.338          ``u_temporal.u_store_fifo.read_index[5]``
   ============== ========= =============== =======================================

``make select-query STAGE=final`` found every one of the 36 registers
behind a mux whose select comes from ``dma_wr_ready`` through one to three
buffers, with a hold delay cell between the mux and the D pin on one of
them (``store_count[4]``).

4. Power
========

Power is read at the slow corner over the sustained frames of the workload
run, at the grade's clock (the 125 MHz run takes ``+period_ns=8``).

.. table:: Power against the goals of each grade, R9

   ========================= ============ ============ ============ ============
   figure                    125 MHz      goal         100 MHz      goal
   ========================= ============ ============ ============ ============
   standard cells            22.26 mW     24.25 mW     17.86 mW     19.4 mW
   in all                    29.40 mW     31.37 mW     23.57 mW     25.1 mW
   SRAMs                     7.14 mW      --           5.71 mW      --
   idle / sustained          4.1%         15%          4.4%         15%
   ========================= ============ ============ ============ ============

Against release 2.1 the standard cells take 0.12 mW less at 125 MHz and
0.10 mW less at 100 MHz. The static drop is 0.063% on VDD and 0.069% on
VSS at 125 MHz, and 0.051% and 0.055% at 100 MHz.

5. Cells, outline and pins
==========================

R9 places 38,876 cells (718,620 um2) in a die of 2,326.08 by 1,568.70 um
(3,648,922 um2, under the goal of 3,703,000 um2), 45.01% utilized at the
start, the die of release 2.1. The cells stay inside the band of 38,220 to
39,780 that specification section 10.5 derives.

.. table:: Cells of release 2.2 against release 2.1 by kind (check_size)

   ============================ ============ ============
   kind                         R8 (2.1)     R9 (2.2)
   ============================ ============ ============
   logic and flops              29,862       29,827
   repair and port buffers      4,933        4,874
   hold buffers                 839          947
   clock buffers, gates, loads  1,773        1,746
   tie cells                    1,267        1,267
   scan hop buffers             121          106
   antenna diodes               100          109
   total as placed              38,895       38,876
   ============================ ============ ============

The die, the 130 signal pins and the 44 TopMetal2 supply shapes of R9's
database equal those of release 2.1, compared rectangle by rectangle with
the power grid stage's database of the release 2.1 RTL built on the same
machine (``runs/c8_candidate.rst`` section 6).

6. Stricter antenna deck
========================

The stricter copy of the kit's antenna deck (``signoff help closing``,
section ihp-sg13g2) was run with klayout on C8's GDS, which R9's equals record for record
apart from header dates, on 4
threads in 423 s. Each flagged gate was mapped to the nearest input pin of
the cell that holds it on the database. No gate is over 220, so no flow
change was made, and two lie between 200 and 220, both inside SRAMs:

.. table:: Gates over a cumulative ratio of 200, R9

   ======= ========================================== ============================= ================
   ratio   macro                                      nearest input pin, net        from
   ======= ========================================== ============================= ================
   217.9   ``u_spatial.u_lb3.u_macro``                A_MEN (14.8 um), ``net8710``  Metal2 (206.4)
   201.5   ``u_defect.u_lb1.u_macro``                 A_DIN[22] (6.4 um),           Metal4
                                                      ``net9409``
   ======= ========================================== ============================= ================

The same run on C7's GDS (R8, release 2.1) found 205.9 at LB2's
A_BIST_DIN[1] and 200.7 at a buffer input in ``u_histogram``.

7. What failed or went unchecked
================================

- The stricter antenna deck was run on C8's GDS, not on R9's own file,
  which differs from it only in header dates. The gates lie inside SRAMs
  and were mapped to the nearest macro pin, up to 14.8 um away.
- The DRC density rules were not run at the block.
- The eco stage times the fast corner with the slow corner's aging
  derate, as on releases 2.0 and 2.1.
- On the extracted tree the histogram bank registers lie 0.170 ns before
  the rest of their unit, outside the balance step that only the spatial
  bank is held to.
- The ``dma_wr_ready`` class is the flow's figure. The sign-off command
  reports each mode and corner's worst path only.
- The proof of ``sensor_if`` against release 2.1 leaves ``evt_row_extra``
  out and assumes the RUN rule of ``formal/sensor_if_inputs.txt``.
- The flow times with the kit's Liberty revision 0.1.4 and the sign-off
  command with 0.1.3 (doc/integration.rst).

.. ---------------------------------------------------------------------------
.. r5_release.rst    Candidate C3 and release run R5 of release 1.2.2
.. ---------------------------------------------------------------------------

==========================================================
R5: release run of release 1.2.2, clean checkout
==========================================================

Release 1.2.2 keeps the RTL of release 1.2.1 and changes how the flow times
the ports, the SRAM clock branches, the hand-off constraints, the scan port
budgets of the sign-off configuration and the ``ecc`` run of the testbench.
Candidate C3 is the flow of commit a54d91c, built into the working build
folder, with the ``ecc`` run of commit a53cba2. Its whole sign-off run with
``--record`` wrote ``runs/signoff.csv`` and passed 29 checks, DRC and LVS
included, and its own checks passed. The record is committed in f95c110.

R5 is ``make signoff``, ``make release``, ``make views``,
``make views-check`` and ``make handoff`` in a fresh clone of commit
f95c110, with its build folder a link to an empty folder. Its final
database and netlist are byte for byte those of C3, so the figures below
hold for both. The flow ran from synthesis to GDS in 37 minutes on 8
threads, beside other work on the machine, and the sign-off run with the
own checks beside it took 49 minutes, 47 of them in the DRC deck.

1. Port timing in the flow
==========================

Every flow stage that times with a built clock tree (cts, global_route,
eco, report) now reads the constraints after the estimated or extracted
wires, so the sign-off helper chooses the register from which the port
budgets count on annotated timing. The final report lists that register.

.. code-block:: text

   clock     reference register                                       corner arrival_ns    mean_ns
   pix_clk   u_spatial.g_unit[16].u_weight.neighbour[8]$_DFF_P_/CLK   slow       2.4173     2.4176
   pix_clk   u_spatial.g_unit[16].u_weight.neighbour[8]$_DFF_P_/CLK   fast       1.0094     1.0092
   ring_clk  u_ring_node.pkt_body[36]$_DFFE_PP_/CLK                   slow       0.9603     0.9610
   ring_clk  u_ring_node.pkt_body[36]$_DFFE_PP_/CLK                   fast       0.3945     0.3946

The worst setup path is the same in all three readings, from
``dma_wr_ready`` to ``u_temporal.dma_wr_data[1]``. The hand-off figure is
the hand-off SDC of function mode read with the kit's Liberty, the slow SPEF
and one corner loaded, outside the flow.

.. table:: Worst setup slack at the slow corner, flow against hand-off and sign-off (ns)

   ==================================== ============== ==============
   reading                              R4 (1.2.1)     R5 (1.2.2)
   ==================================== ============== ==============
   flow final report                    +0.705         +0.765
   hand-off SDC, kit Liberty            +0.831         +0.766
   sign-off command                     +0.993         +0.930
   flow's reference register, late      2.741          2.616
   hand-off reference register, late    2.615          2.615
   sign-off reference register, late    2.582          2.583
   ==================================== ============== ==============

The flow and the hand-off files now agree within 1 ps in slack, and their
registers' late arrivals within 1 ps. On R4 the flow timed
the input ports from ``u_temporal.u_fetch_fifo.entry[295]``, 0.126 ns late,
so the eco stage repaired the input setup paths against budgets 0.126 ns
tighter than sign-off's. With the right register it repairs less on those
paths, and the data path from ``dma_wr_ready`` is 0.052 ns longer in
sign-off than on R4 (2.938 against 2.885 ns), which brings the sign-off
slack from +0.993 to +0.930 ns.

The 0.164 ns that remain between the hand-off files and sign-off on R5 are
0.103 ns in the data path (3.040 against 2.938 ns from the port, the two
Liberty revisions of doc/integration.rst), 0.032 ns in the reference
register's late arrival (2.615 against 2.583 ns), 0.027 ns in the capture
clock (12.073 against 12.100 ns) and 0.003 ns in the setup time.

The hand-off SDC now holds one reference register for each corner, each
chosen by ``flow/views_sdc.tcl`` with that corner alone loaded, and
selected by ``SIGNOFF_ROLE``. On R4's layout the slow choice stays and the
typical and fast choices change (design review R30). On R5 the choices
are:

.. table:: Reference registers of the hand-off SDC, R5, function mode

   ====== ============================================== ========== ==========
   corner ``pix_clk`` register                           arrival    mean
   ====== ============================================== ========== ==========
   slow   ``u_spatial.g_unit[9].u_weight.neighbour[12]`` 2.4177 ns  2.4176 ns
   typ    ``u_spatial.window[542]``                      1.4912 ns  1.4912 ns
   fast   ``u_defect.u_list.g_slot[0].value[5]``         0.9910 ns  0.9910 ns
   ====== ============================================== ========== ==========

For ``ring_clk`` the hand-off file names ``u_ring_node.rx_pass`` at the
slow corner and ``u_ring_node.rx_index[0]`` at the typical corner, the
registers that the sign-off command chooses, and ``u_ring_node.pkt_body[36]``
at the fast corner, where the command chooses ``pkt_body[37]``. The
``pix_clk`` registers differ from the command's, which reads the flow
platform's Liberty, but every one lies within 1 ps of its mean. The
command's mean arrivals are 2.4181, 1.4921 and 0.9921 ns for ``pix_clk``.

2. Verdicts
===========

The sign-off command passed every check of the block, DRC, LVS, the power
goals and the record of C3 included:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 476 s
   PASS  power        4 of 4 items passed, 891 s
   PASS  lvs          14 of 14 items passed, 1153 s
   PASS  drc          3 of 3 items passed, 2832 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kuban_isp: 30 passed; not applicable: frozen, rebuilt, levels, faults

``make release`` (the command with ``--release``) passed with the same
checks:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1359 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS kuban_isp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The five make targets took 112 minutes from the start of ``make signoff``
to the end of ``make handoff``. Every one of the project's own checks passed, and ``make signoff``
ended without an error.

.. table:: Own checks on R5

   ================================ ======== ==========================================
   check                            result   figure
   ================================ ======== ==========================================
   check_trunk                      PASS     4 trunk nets, 8 unit gates; 106 bank and
                                             stage gates, none on a trunk net; 0.40 um
                                             on Metal4 and Metal5
   check_trunk_fail                 PASS     fails on a copy with one bank gate on a
                                             trunk net, passes on the layout
   check_clock_slew                 PASS     0.282 ns worst at the slow corner, 9,463
                                             pins in each mode and corner
   check_tm2_spacing                PASS     no TopMetal2 line over 5 um wide
   check_size                       PASS     38,768 cells (band 37,926 to 39,474),
                                             44.99% at the start
   idle_power                       PASS     4.3% (0.769 of 17.96 mW)
   scan_shift                       PASS     8 chains, 5,949 registers
   reset_x                          PASS     no control output unknown after reset
   equiv_release                    PASS     temporal 50 s, defect 9 s, histogram 4 s,
                                             spatial 283 s
   equiv_release_fail               PASS     both wrong changes found (temporal 47 s,
                                             spatial 116 s)
   ================================ ======== ==========================================

``make views-check`` passed at every mode and corner: function mode 500
port figures at each corner (32 explained at the slow corner, 58 at the
fast), shift mode 498 (31 and 56), none beyond 2%.

3. Mutants
==========

The mutant draw caught 28 of 30 mutants and 19 of 20 in control logic (R4:
28 and 18). Mutant 101 (``list_end`` inverted in ``counts_load``) is now
caught by the ``ecc`` run, which reads DL_COUNT at the middle row of every
frame and around a stop in the middle of a list. The survivors are 0, 5 and
90, each explained in doc/verification.rst section 8.

4. SRAM clock pins
==================

Six SRAM clock branches run over 600 um from their gate, and each now has a
relay buffer halfway along. The final report reads every SRAM clock pin
within the 0.20 ns sink aim at the slow corner, and every advance within
the 0.5 to 1.0 ns window.

.. table:: SRAM clock pins at the slow corner, R4 and R5 (ns)

   =========== ============ ========== ========== ========== ==========
   macro pin   branch (um)  slew R4    slew R5    advance R4 advance R5
   =========== ============ ========== ========== ========== ==========
   LB0 A_CLK   622          0.098      0.065      0.813      0.696
   LB1 A_CLK   450          0.091      0.089      0.818      0.817
   DL A_CLK    1,011        0.165      0.090      0.773      0.654
   LB2 A_CLK   642          0.139      0.072      0.935      0.955
   LB3 A_CLK   1,089        0.238      0.104      0.878      0.894
   LB4 A_CLK   968          0.185      0.084      0.909      0.943
   LB5 A_CLK   815          0.190      0.092      0.900      0.935
   HIST A_CLK  292          0.092      0.094      0.748      0.752
   HIST B_CLK  271          0.094      0.087      0.747      0.756
   TT A_CLK    339          0.073      0.073      0.658      0.662
   PAL A_CLK   183          0.057      0.057      0.670      0.670
   =========== ============ ========== ========== ========== ==========

The branch lengths are R4's, from the gate to the macro pin. The sign-off
command reads a clock pin slew of 120.0 ps at the typical corner (R4:
120.2 ps). The worst clock network pin of ``check_clock_slew`` is a buffer
input of the tonemap tree, 0.282 ns at the slow corner (R4: 0.258 ns at the
same pin).

5. Power, timing and clock tree
===============================

The sign-off command reads 23.55 mW at the slow corner over the sustained
frames, 5.71 mW of it in the SRAMs and 17.84 mW in the standard cells (R4:
23.51, 5.71 and 17.80 mW). The six relay buffers and the changed repairs
add 0.04 mW. ``idle_power`` reads 17.96 mW of standard cells sustained and
0.769 mW idle, 4.3%.

.. table:: Worst slack, R5 and R4 (ns)

   ====== ====== ========= ========= ========= =========
   mode   corner setup R5  setup R4  hold R5   hold R4
   ====== ====== ========= ========= ========= =========
   func   slow   +0.930    +0.993    +0.283    +0.257
   func   typ    +2.532    +2.568    +0.198    +0.184
   func   fast   +3.326    +3.347    +0.103    +0.095
   shift  slow   +5.273    +5.278    +0.283    +0.257
   shift  typ    +7.243    +7.248    +0.198    +0.184
   shift  fast   +8.282    +8.286    +0.103    +0.095
   ====== ====== ========= ========= ========= =========

The worst setup path is R4's, from ``dma_wr_ready`` to
``u_temporal.dma_wr_data[1]`` (+0.9299 ns). The worst hold path at the fast
corner is R4's too, from ``u_spatial.g_centre[6].copy[0]`` to
``u_spatial.centre_delay[14]`` (+0.1034 ns). At the slow corner it runs from
``u_spatial.g_unit[19].u_weight.neighbour[1]`` to
``u_spatial.g_unit[19].u_weight.difference[2]`` (+0.2828 ns). The port
hold path from ``sen_sof``, the worst at the slow corner on R4
(+0.257 ns), is no longer among the worst paths.

The bank registers of the spatial unit arrive 0.185 ns after the unit's
other registers on the extracted tree at the slow corner (R4: 0.105 ns).
The cts stage brings the two within the 0.12 ns balance step on placed
wires (+0.064 ns there), and the routed wires move them apart. Setup and
hold pass with it.

6. Failed or unchecked
======================

- The rtl check's note keeps 13 of its compare points on random cycles, for
  the reason given in doc/verification.rst section 10.
- The density rules of the DRC deck were not run.
- The strict antenna probe (``signoff help closing``, section ihp-sg13g2)
  was run outside the flow on R5's GDS in 15 minutes. It finds one gate
  over the cumulative ratio of 200, inside LB3 near its pin edge (two gate
  polygons at x = 1,406.8 um, 208.6, Metal1 to Metal3, 198.3 of it on
  Metal3), and none over 220. R4's two gates (205.6 and 205.4) are gone.
  The sign-off command's antenna check and the kit's deck pass.
- The flow's stages still time both corners in one session, so the fast
  corner's mean ``pix_clk`` arrival reads 1.009 ns in the flow against
  0.991 ns alone. The flow's fast hold repair uses that session. Sign-off
  times each corner alone and reads +0.103 ns of hold at the fast corner.
- The spatial unit's bank balance (section 5) is judged on placed wires
  only.
- The slow-corner check given the fast views (``VIEW_LIB``) was not
  repeated on R5.
- The guard checks of the new ``ecc`` reads (a middle row missed, an access
  answered after the list ended) were not shown failing on a bad input.

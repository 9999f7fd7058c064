.. ---------------------------------------------------------------------------
.. c1_candidate.rst    Candidate builds C1 and C2 of release 1.2
.. ---------------------------------------------------------------------------

==========================================
C1 and C2: candidate builds of release 1.2
==========================================

C1 is the first build of the release 1.2 RTL (bank gates, spatial stage
gates) with the clock tree stage that tells bank gates from unit gates, the
clock trim and the SRAM input buffers, from the work tree of commit fec58e1 (fec58e1+ in the table of runs) with
the changes of 8fbf378 not yet made. It ran the flow to GDS on 8 threads
and the whole sign-off command with ``--record``, and the project's own
checks. C2 is the same build from the flow of commit 8fbf378, restarted at
the clock tree stage. Its sign-off run recorded ``runs/signoff.csv``.

1. C1
=====

The sign-off command failed one check:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed, 366 s
           fail fanout/func/slow_1p08V_125C: 3 pins over; worst
           clkbuf_0_u_spatial.g_step[10].u_step_gate.gated_clk/X 16 (at most 8), ...
   SIGNOFF FAIL kuban_isp (not signed off): 28 passed; failed: electrical

The tree builder had put a first buffer below three divide stage gates of
``u_spatial`` (57 registers each) that drove 16 loads, against the kit's
fanout limit of 8. The clock tree stage now splits the loads of any tree
buffer over ``CTS_CLUSTER_SIZE`` by position into groups of eight, each
behind a buffer of its own (six buffers in C2).

The flow's final report gave seven pins of one net at 0.800 ns against the
0.8 ns slew aim. The eco stage had found four nets over the aim and
buffered them, but its reroute and hold buffers then moved this net onto
the aim. The eco stage now takes every net within 0.03 ns of the aim
(``ECO_AIM_GUARD``), and C2 ends with no pin over it (11 nets buffered or
sized in its eco stage).

``check_size`` failed on three counts. The placed count (38,741) lay below
the band of release 1.1. The floorplan's recorded cell area (553,715 um2)
exceeded the netlist's whole area (553,486 um2), because the floorplan adds
tie cells (1,243 in all) after it removes the mapping buffers, and the
smaller netlist now has fewer buffers to remove than ties to add. Four
``eco_margin`` buffers fitted no kind. The upper bound now adds the placed
tie area, ``eco_margin`` buffers count as repair buffers, and the estimate
and band are corrected in specification section 10.4. The corrected check
passes on C2 and fails when the release 1.1 netlist is given with C2's
layout.

Every other check passed, DRC and LVS included. Power was 23.52 mW, 17.80
mW of it in standard cells.

2. C2
=====

C2 passed every own check (idle 4.3% of sustained standard-cell power,
clock network pins 0.258 ns slow, 9,459 pins; scan shift through 8 chains;
size 38,707 in the band; trunk). The record run (``--record --only``
bench, size, placement, structure, slack, constrained, exceptions, power,
routing, goals) wrote ``runs/signoff.csv``, and the full sign-off run of C2
went on beside it.

.. table:: Clock tree of C2 against R2 (flow report)

   ======================================= ============== ==============
   figure                                  R2             C2
   ======================================= ============== ==============
   dummy loads                             335            0 (645 removed)
   trimmed buffers (buf_2 / buf_4 / buf_8) none           1,160 / 160 / 31
   worst register clock pin at placement   0.197 ns       0.180 ns
   SRAM clock advance, final               0.638-0.845 ns 0.658-0.935 ns
   bank register skew to unit, final       n/a            -0.112 to +0.105 ns
   clock pins                              9,136          9,459
   ======================================= ============== ==============

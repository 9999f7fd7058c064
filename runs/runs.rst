.. ---------------------------------------------------------------------------
.. runs.rst    KUBAN-ISP implementation runs
.. ---------------------------------------------------------------------------

================
KUBAN-ISP runs
================

1. Table of runs
================

Each run below is one pass of the flow or of the sign-off command. Slack is
at the slow corner (1.08 V, 125 C) with 5% OCV, the 4% aging derate and
0.3 ns setup or 0.05 ns hold uncertainty. The records named in the last
column give the cause and fix of each run that decided something.

.. table:: Runs

   ===== ============ ============== ========= ======== ========= ========== ====== ============= ============ ==========
   run   tree         stage reached  WNS (ns)  TNS (ns) hold (ns) overflow   DRC    cells         area (um2)   record
   ===== ============ ============== ========= ======== ========= ========== ====== ============= ============ ==========
   P1    fa00a0a      detail place   +1.250    0        n/a       n/a        n/a    55,837        not kept     p1_place
   P2    5f1edb5 RTL  final, GDS     +1.497    0        -0.055    0          0      39,797        743,053      p2_route
   S1    on P2        sign-off       +1.432    0        +0.039    0          0      39,797        743,053      s1_signoff
   P3    c329351      final, GDS     +1.663    0        -0.053    0          0      40,026        745,236      p3_route
   S2    on P3        sign-off       +1.545    0        +0.056    0          0      40,026        745,236      s2_signoff
   P4    a68279f      final, GDS     +1.518    0        -0.013    0          0      40,136        746,851      p4_route
   S3    on P4        sign-off       +1.473    0        +0.040    0          0      40,136        746,851      p4_route
   P5    f0487da      final, GDS     +1.449    0        -0.009    0          0      40,129        746,970      p5_route
   S4    on P5        no decks       +1.394    0        +0.050    0          n/a    40,129        746,970      p5_route
   P6    6a5d419      final, GDS     +1.230    0        +0.100    0          0      40,309        748,723      p6_closure
   S5    on P6        sign-off       +1.456    0        +0.129    0          0      40,309        748,723      p6_closure
   R1    42d609a      release        +1.431    0        +0.116    0          0      40,287        748,567      r1_release
   R2    2e76f46      release        +1.356    0        +0.124    0          0      40,253        747,921      r2_release
   C1    fec58e1+     sign-off       +0.973    0        +0.087    0          0      38,741        717,666      c1_candidate
   C2    8fbf378      record         +0.994    0        +0.096    0          n/a    38,707        717,044      c1_candidate
   R3    40ff5f9      release        +0.994    0        +0.096    0          0      38,707        717,044      r3_release
   R4    ef98bd4      release        +0.993    0        +0.095    0          0      38,715        717,163      r4_release
   C3    a54d91c      record         +0.930    0        +0.103    0          0      38,768        718,208      r5_release
   R5    f95c110      release        +0.930    0        +0.103    0          0      38,768        718,208      r5_release
   T1    on R5        ECO trial      +0.930    0        +0.103    0          n/a    38,813        718,925      t1_polarity_trial
   T2    on R5        ECO trial      +0.930    0        +0.103    0          n/a    38,816        718,974      t2_polarity_trial
   C4    on C3        ECO record     +0.930    0        +0.103    0          0      38,816        718,974      t2_polarity_trial
   R6    b47ed8a      release, ECO   +0.930    0        +0.103    0          0      38,816        718,974      r6_release
   H1    03b9c0e      final, 8.0 ns  +0.226    0        -0.002    0          n/a    38,970        719,335      h1_trial
   C5    da33197      record, 8.0 ns +0.241    0        +0.129    0          0      38,951        719,079      c6_candidate
   C6    a0566e2      record, 8.0 ns +0.221    0        +0.117    0          0      39,034        720,253      c6_candidate
   R7    a45ba7e      release 2.0    +0.221    0        +0.117    0          0      39,034        720,253      r7_release
   H2    7820581      detail route   +0.018    0        n/a       0          n/a    n/a           n/a          c7_candidate
   C7    43086d4      record, 8.0 ns +0.277    0        +0.120    0          0      38,895        717,550      c7_candidate
   R8    21de33c      release 2.1    +0.277    0        +0.120    0          0      38,895        717,550      r8_release
   H3    0300b3d      global route   n/a       n/a      n/a       0          n/a    n/a           n/a          c8_candidate
   C8    7bf4cc2      record, 8.0 ns +0.247    0        +0.123    0          0      38,876        718,620      c8_candidate
   R9    759ba7c      release 2.2    +0.247    0        +0.123    0          0      38,876        718,620      r9_release
   ===== ============ ============== ========= ======== ========= ========== ====== ============= ============ ==========

P1 used ideal clocks. The hold figures of the P runs are the flow's own
extracted figures at the fast corner, and those of the S runs are the
sign-off command's. From P6 on, the flow extracts each corner and repairs
on those wires in its eco stage; up to R3 it wrote the fast corner at 0.786
of the extracted capacitance instead of sign-off's 0.88, which R4 corrects. Two routed runs between P2 and P3 tried the trunk
fixes and are summarised in p3_route. The
cell counts and areas exclude fill cells and include tie cells. The DRC
column counts the router's markers for a flow run and the kit deck's for a
sign-off run. R1 is the release run from a clean checkout, with its
sign-off figures, and its record names the clean builds that were stopped.
R2 is the release run after the trunk diodes and the slew aim repair; its
own checks all pass. C1 and C2 are the candidate builds of release 1.2
(bank and stage gates, clock trim); C2's sign-off figures are those of its
record run, which left out the decks. R3 is the release run of release 1.2
from a clean checkout of the commit that holds C2's record. R4 is the
release run of release 1.2.1, the same design with the fast corner's
parasitics corrected. C3 is the candidate build of release 1.2.2 (port
reference register chosen on the wires in the flow, SRAM clock relay
buffers), whose whole sign-off run with ``--record`` wrote the committed
record. R5 is the release run of release 1.2.2, whose final database equals
C3's. T1 is the first trial of the display polarity ECO (release 1.3) on a
copy of R5's database, judged by the sign-off command without the decks
and the function checks; it failed the frozen check on two moved start
cells. T2 keeps start cells in place and passed every check but the record
(no row of the ECO yet) and the decks, whose DRC had not ended. C4 is
the ECO stage run by the committed make rules on 8 threads on C3's
database. Its final DEF and netlist equal T2's byte for byte, and its
whole sign-off run with ``--record`` from the patched copy (DRC in 2,338 s,
LVS, goals bound from T2 at 75, 32 and 227 against 75, 32 and 224) passed
29 checks and wrote the ECO's rows of ``runs/signoff.csv``. R6 is the
release run of release 1.3 from a clean checkout of the commit that holds
that record. It rebuilt release 1.2.2 (R5's database again), ran the ECO on
it (C4's layout again) and signed off both; its row gives the ECO's
figures. H1 is the trial netlist of release 2.0 at 8.0 ns (the
125 MHz grade), taken to its final stage; its WNS and hold are the flow's
own extracted figures, and its report failed on three spatial line
buffers over their most SRAM advance. C5 and C6 are the candidates of
release 2.0, each judged by both grades' configurations with ``--record``.
Their figures in the table are the 125 MHz grade's; the 100 MHz grade
reads +1.221 ns on C6. C5 failed the trunk and size checks, and C6's
record is the committed one. R7 is the release run of release 2.0 from a clean
checkout of the commit that holds C6's record; its database is C6's byte
for byte, and both grades pass whole on it. H2 is the first build of
release 2.1's store FIFO select, stopped in detailed routing because the
tree stage's hold repair had put a delay cell on the ``dma_wr_ready`` tree;
its WNS is the flow's at global route. C7 is the candidate of release 2.1
with hold repair kept off that tree, recorded in both grades; its row gives
the 125 MHz grade, and the 100 MHz grade reads +2.277 ns. R8 is the release
run of release 2.1 from a clean checkout of the commit that holds C7's
record; its database is C7's byte for byte, and both grades pass whole on
it. H3 is the first build of the ROW_EXTRA mend of release 2.2, which stopped
in the global route stage when ``check_antennas`` found no global routes
after the stage's repairs. C8 is the candidate of release 2.2 with those
repairs in one incremental routing pass, recorded in both grades; its row
gives the 125 MHz grade, and the 100 MHz grade reads +2.176 ns. R9 is the
release run of release 2.2 from a clean checkout of the commit that holds
C8's record; its database is C8's byte for byte, and both grades pass
whole on it.

.. ---------------------------------------------------------------------------
.. h1_trial.rst    Trial build H1 at 8.0 ns, placement to final
.. ---------------------------------------------------------------------------

==========================================================
H1: trial netlist of release 2.0 at 8.0 ns
==========================================================

H1 is the RTL of commit 03b9c0e (release 1.3's function with POLARITY in
the mainline) run through the flow of the same commit with
``SPEED_GRADE=125``, on 8 threads, into a build folder of its own. The
synthesis does not depend on the period, so the netlist is the one that
the 100 MHz grade would get. Synthesis gave 31,069 cells and 554,171 um2,
and the floorplan sized from it at 45% gave a die of 2,325.12 by
1,568.70 um (3,647,416 um2), 0.48 um wider than release 1.3's.

Every figure below is the worst setup slack of a class at the slow corner
in function mode, with scan flops, clock gates, OCV, aging and uncertainty
in, from ``flow/path_classes.tcl`` on the stage's database. Placement times
ideal clocks. The tree and global route stages time propagated clocks on
estimated wires, and the final stage reads the extracted SPEF.

1. First pass, release 1.3's clock tree settings
=================================================

The flow of 03b9c0e keeps 1.2.2's SRAM clock advance window of 0.55 to
0.95 ns against the mean of each unit's registers.

.. table:: Worst setup slack by class, first pass (ns)

   ================================ ========== ========== ============
   class                            placed     tree       global route
   ================================ ========== ========== ============
   read HIST (``u_hist`` port A)    -0.737     -0.304     -0.327
   read DL                          -0.567     -0.176     -0.218
   read TONE                        -0.422     +0.152     +0.166
   read line buffers (worst)        +0.371     +0.766     +0.796
   read PAL                         +1.752     +2.293     +2.282
   HIST port B input (write data)   +2.028     +1.096     +0.397
   histogram increment              +2.545     +1.718     +1.121
   spatial weight into product_mid  +0.535     +0.390     +0.216
   ``dma_wr_ready`` to write data   +0.593     -0.024     +0.232
   other ports (worst)              +2.154     +2.192     +2.059
   ================================ ========== ========== ============

On the tree, HIST was clocked 0.779 ns and DL 0.656 ns ahead of their
units, yet their reads gained only 0.43 and 0.39 ns, because the late
derate of 1.092 lengthens the macro's branch and the early derate shortens
the register branch below the common trunk. HIST's read needs about
0.33 ns more at global route, while its port B write data, launched from
``forward_newer`` in the unit, has only 0.397 ns to give: the upper edge
of HIST's advance stops the fix. DL's inputs have 3.1 ns to spare.

2. Change: least advance on the read data registers
===================================================

Each macro now has a least advance against the mean clock arrival of its
own read data registers, the registers that its DOUT pins drive, and a most
advance against its unit's registers (``SRAM_ADVANCE`` in flow/flow.mk).
HIST's read data registers hang from the unit gate on a capture branch of
their own, which the tree stage delays until the least advance is met, so
that HIST's own clock, and with it its write data path, keeps to its most
advance of 1.10 ns. The bank balance aims into -0.10 to +0.02 ns, because
the spatial bank registers ended 0.125 ns later on R5's extracted wires
than on the tree stage's estimate.

.. table:: Worst setup slack by class after the change (ns)

   ================================ ============ ============
   class                            global route final
   ================================ ============ ============
   read HIST                        +0.423       +0.471
   read DL                          +0.179       +0.226
   read TONE                        +0.283       +0.278
   read line buffers (worst)        +1.362       +1.423
   HIST port B input (write data)   +0.156       +0.837
   histogram increment              +0.463       +0.934
   spatial weight into product_mid  +0.157       +0.263
   ``dma_wr_ready`` to write data   +0.262       +0.425
   all (worst)                      +0.006       +0.226
   ================================ ============ ============

At global route the worst path was ``u_spatial.weight_total[3]`` into
``u_spatial.numerator[22]`` at +0.006 ns, and it came out above +0.226 ns
on the extracted wires. No path of any class fails at 8.0 ns, so no RTL
change was made: the spatial weight select ends at +0.263 ns and the DMA
ready path at +0.425 ns, where the plan expected both to fail.

3. What the final stage found
=============================

The final report failed, on its own new bound. Three spatial line buffers
were clocked 1.472 to 1.514 ns ahead of their unit on the extracted tree,
against a most advance of 1.40 ns that they met on the tree stage's
estimate. Their input paths keep over 3.2 ns, so the default most advance
goes to 1.60 ns.

Hold at the fast corner was -0.002 ns on the scan link from
``u_defect.lb1_rdata[29]`` into ``u_spatial.lb_wdata[0]/SCD``. The eco
stage's ``repair_timing -hold`` stopped there with RSZ-0064 after 180
passes that inserted and removed buffers, and left it at -0.047 ns on its
own estimate. The eco stage now puts a delay cell ahead of each endpoint
still under zero whose setup slack is at least 1.0 ns.

The extracted bank skews were -0.001 (histogram), -0.020 (temporal),
-0.011 (spatial) and -0.002 ns (defect), inside the balance step of
0.12 ns.

4. A ready path fix tried and not taken
=======================================

The tree stage of section 1 read ``dma_wr_ready`` at -0.024 ns, so a fix
of the store FIFO was tried on the same netlist. Its head, valid, index
and count registers took both next values, for pop low and high, from
registered state, and pop chose between them in an AND-OR select in front
of the flops, with the two candidates kept through synthesis. It added no
register and kept the cycle behaviour, and a Yosys equivalence run of
``temporal`` and ``temporal_fifo`` against 03b9c0e proved every point.

.. table:: Store FIFO with a late pop select, against the trial netlist

   ========================================== ============ ============
   figure                                     H1           late pop
   ========================================== ============ ============
   ``dma_wr_ready`` class, placed             +0.593 ns    +1.299 ns
   ``dma_wr_ready`` class, tree stage         -0.024 ns    +0.653 ns
   ``u_temporal`` cells, synthesis            4,953        5,219
   placed cells, whole design                 36,197       36,360
   flops added                                --           0
   ========================================== ============ ============

With the SRAM advance change the unchanged RTL reads the path at +0.262 ns
at global route and +0.425 ns on the extracted wires of section 2, so the
fix was not taken: it would add 163 placed cells and a synthesis result
that holds only while the kept candidates survive ABC, and it moves the
mutant draw of the function check (temporal's own mutants were all caught
either way). The RTL of release 2.0 is release 1.3's.

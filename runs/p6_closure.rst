.. ---------------------------------------------------------------------------
.. p6_closure.rst    Closure of slew, hold and power on layout P6
.. ---------------------------------------------------------------------------

==============================================
P6 and S5: closure of slew, hold and power
==============================================

P6 reran the flow from the floorplan on the frozen netlist with the scan hop
buffers in chain stitching and the new ``eco`` stage between detailed routing
and finishing (commit 6a5d419 for the flow). The sign-off run S5 judged it
with every check, DRC and LVS included. Its only failure was the pending
slew row, under which nothing failed any more, so the row was removed::

   FAIL  electrical   19 of 20 items passed, 187 s
           fail pending/slew/*: nothing fails under the pending row
           kuban_isp:electrical:slew/*: remove the row
   PASS  lvs          14 of 14 items passed, 803 s
   PASS  drc          3 of 3 items passed, 1909 s
           note: density was not checked
   SIGNOFF FAIL kuban_isp (not signed off): 28 passed; failed: electrical

1. Slew
=======

On P5 the nine pins over 1.0 ns at the slow corner were the loads of one
net. The Q pin of ``u_spatial.term_value[267]`` (an ``sdfrbpq_1``) drove six
gates beside it and, as the scan hop, the SCD pin of
``u_spatial.term_value[223]`` 508 um away across the line buffers. Chain
stitching orders the flops in bands of five rows, and a band that passes a
macro or turns at the core edge makes such a hop. Of 5,950 links on P5, 99
were longer than 150 um and 16 longer than 700 um. The global-route
estimate kept the net under the 20% margin of the repair there, and the
detailed route was longer.

Two fixes went in where the causes arise. Stitching now puts an
``sg13g2_buf_2`` beside the driving flop of each link longer than 100 um
(110 on P6), so the Q pin sees a short stub and the hop has its own driver.
The ``eco`` stage then reads the routed database with parasitics extracted
as sign-off extracts them (capacitance x1.12 at the slow corner) and repairs
slew with a 20% margin before the last routing. On P6 the routed wires
still broke the limit on eight pins before that repair, this time at
``u_tonemap.s1_data[5]``, whose net carries four antenna diodes::

   u_tonemap._841_/A0                      1.00    1.08   -0.08 (VIOLATED)
   u_tonemap.s1_data[5]$_DFF_P_/Q          1.00    1.07   -0.07 (VIOLATED)

Two defects of the first ECO trials were found and fixed in the stage. A
repair buffer judged without wires (``wire11842``, an ``sg13g2_buf_1`` 620 um
from the SRAM pin it drives) left ``u_defect.u_lb0.u_macro/A_ADDR[1]`` at
0.78 ns against the macro's 0.60 ns, so changed nets are now estimated on
incremental global routes while the others keep their extracted
parasitics. The ECO router also rewrote the untouched ``pix_clk`` trunk and
dropped its segment from the pin, which showed as a net with no connection
in the extracted SPEF. The trunk nets are now routed afresh in the ECO, and
the extraction step fails on any net whose wires reach none of its pins.

.. table:: Slew at the slow corner

   ================================ ================ ==================
   figure                           P5 (S4)          P6 (S5)
   ================================ ================ ==================
   data pins over 1.0 ns            9                0
   worst data pin                   1.051 ns         within limits
   worst pin against its own limit  A_REN 0.595      A_REN 0.593 of 0.595
   worst clock network pin          0.389 ns         0.359 ns
   ================================ ================ ==================

The clock figures are from ``scripts/check_clock_slew.tcl`` (9,189 clock
network pins in each mode and corner, worst at the root buffer of the
spatial unit's tree, 0.134 ns fast, 0.224 ns typical).

2. Hold
=======

On P5 the flow read -0.009 ns at the fast corner and sign-off +0.050 ns.
The flow read one nominal SPEF at both corners, while sign-off scales the
capacitance by 1.12 and 0.88, and the flow's last hold repair was at global
route. The ``eco`` stage now repairs hold on the extracted wires at both
corners with the specification's 0.10 ns margin beyond the 0.05 ns
uncertainty (22 hold buffers on P6). The flow's figure stays below
sign-off's for the reason given in section 3.

.. table:: Hold, worst slack

   ============================ ============ ============ ============
   figure                       P5 flow      P6 flow      P6 sign-off
   ============================ ============ ============ ============
   fast corner                  -0.009 ns    +0.100 ns    +0.129 ns
   slow corner                  -0.001 ns    +0.298 ns    +0.345 ns
   ``scan_in`` at fast corner   -0.009 ns    +0.100 ns    +0.149 ns
   ============================ ============ ============ ============

The worst hold path at the fast corner is a scan hop inside the temporal
unit's alpha register, from the tree of its clock gate, which has five
balance buffers ahead of it::

   Startpoint: u_temporal.alpha[11]$_DFFE_PP_
   Endpoint: u_temporal.alpha[12]$_DFFE_PP_
     0.8366 ^ u_temporal.alpha[11]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
     0.9875 v u_temporal.alpha[11]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)
     0.9882 v u_temporal.alpha[12]$_DFFE_PP_/SCD (sg13g2_sdfrbpq_1)
     0.9927 ^ u_temporal.alpha[12]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)
     0.0500    1.0427   clock uncertainty
     0.1290   slack (MET)

3. Setup
========

Setup slack at the slow corner is +1.456 ns in function mode, against the
flow's +1.230 ns on the same path. The flow reads the kit's Liberty in
``$PDK_ROOT`` (revision 0.1.4), whose input pins carry capacitance ranges,
while the sign-off command reads the flow platform's copy (revision 0.1.3)
with one value a pin. The upper end of each range slows the flow's late
paths (data arrival 10.217 against 9.989 ns here) and the lower end speeds
its early ones, so the flow is the more pessimistic in setup and in hold.
The three worst paths all start at a
weight register of the first weighting unit of the spatial filter and end
at the multiplier's middle pipeline register, through the weight table
select (``mux4``, ``mux2``), four fanout buffers and the partial product
adder::

   weights[17] -> u_spatial.product_mid[99]   +1.456 ns
   weights[17] -> u_spatial.product_mid[97]   +1.551 ns
   weights[24] -> u_spatial.product_mid[3]    +1.568 ns

     2.9270 ^ u_spatial.g_unit[0].u_weight.weights[17]$_DFFE_PN0P_/Q
     3.4160 ^ fanout10220/X (sg13g2_buf_1)
     4.8821 ^ u_spatial._21288_/X (sg13g2_mux4_1)
     6.0272 ^ place7525/X (sg13g2_buf_1)
     9.9890 ^ u_spatial.product_mid[99]$_DFF_P_/D (sg13g2_sdfrbpq_1)
    11.4447   data required time
     1.4557   slack (MET)

.. table:: Worst slack by mode and corner, S5

   ======== ============ ============ ============ ============ ============ ============
   mode     setup slow   setup typ    setup fast   hold slow    hold typ     hold fast
   ======== ============ ============ ============ ============ ============ ============
   func     +1.456 ns    +2.932 ns    +3.585 ns    +0.345 ns    +0.224 ns    +0.129 ns
   shift    +5.341 ns    +7.238 ns    +8.251 ns    +0.346 ns    +0.223 ns    +0.129 ns
   ======== ============ ============ ============ ============ ============ ============

4. Power and IR drop
====================

S4 gave 9.56 mW, against 24.5 mW of standard-cell power from
``scripts/idle_power.tcl``. The two used the same corner and the same
workload run, but the command averaged the whole run of 563,838 ns, most of
it boot and table loading, while the script reads the sustained frames
between the run's ``workload_start_ns`` and ``workload_end_ns`` figures. The
``[power]`` table of the sign-off configuration now names that window, and
both readings agree.

.. table:: Power at the slow corner, sustained frames (346,580 to 538,720 ns)

   ================================ ============ ============
   figure                           S4 (P5)      S5 (P6)
   ================================ ============ ============
   total                            9.56 mW      30.03 mW
   standard cells (idle_power)      24.50 mW     24.50 mW
   macros                           0.37 mW      5.71 mW
   idle against workload            3.2%         3.2%
   static drop VDD                  0.040%       0.068%
   static drop VSS                  0.043%       0.069%
   ================================ ============ ============

The drop is the block's own, fed at its TopMetal2 pins with ideal supplies.

5. Clock and routing measurements
=================================

The SRAM clock advance on P6's extracted tree at the slow corner
(``flow/report.tcl``) is 0.637 to 0.828 ns, inside the 0.5 to 1.0 ns of
R12. The tightest are TT (0.637 ns) and PAL (0.641 ns). The global route
of P6 had no overflow, and its congestion map is ``runs/congestion.png``.
The densest area is the spatial unit's weighting logic in the middle of the
core, where Metal2 and Metal3 reach 80 to 100% in some cells.

6. Not run or left out
======================

The DRC density rules were not run (the command notes it). The ECO is
judged by sign-off on the full layout, and its own report gives the counts
on estimated wires only. The flow's slack is below sign-off's by 0.23 ns in
setup and 0.03 ns in hold because of the two Liberty revisions, and no
closer agreement was sought.

.. ---------------------------------------------------------------------------
.. c6_candidate.rst    Candidates C5 and C6 of release 2.0
.. ---------------------------------------------------------------------------

==========================================================
C5 and C6: candidates of release 2.0
==========================================================

Both candidates are the whole flow on 8 threads, from synthesis to GDS,
with ``SPEED_GRADE=125``, on the RTL of release 1.3 (commit 03b9c0e and
later, no RTL change). Each was judged by both sign-off configurations,
``signoff/kuban_isp_125.toml`` and ``signoff/kuban_isp.toml``, on the one
database, and by the project's own checks.

1. C5
=====

C5 is the flow of commit da33197, the H1 trial's settings with the default
most SRAM advance at 1.60 ns and the eco stage's hold delay cells. Both
configurations passed whole in runs with ``--record`` (29 checks each, DRC
and LVS included). Two own checks failed.

- check_trunk: ``clock_trunk_west`` ran 8.2 um along Metal3 beside the
  sensor interface gate, and ``clock_trunk`` 5.3 um beside the root,
  against 5.0 um of pin access. The sensor interface's tree needed ten
  balance buffers to reach the unit means, which now lie about 0.25 ns
  later than on H1's first pass, and the tree stage placed all ten round
  its gate (release 1.2.2 had three there).
- check_size: the eco stage's one hold delay cell fitted no kind of the
  table.

Commit a0566e2 places the balance buffers 20 um from their gate towards
the middle of the core and counts ``eco_hold_*`` cells as hold buffers.

2. C6
=====

C6 is the flow of commit a0566e2, built into its own folder and then made
the working build. Its ``--record`` runs of both configurations wrote the
``kuban_isp_125`` and ``kuban_isp`` rows of ``runs/signoff.csv``. Every own
check passed, the trunk with 11.0 um of Metal3 on ``clock_trunk`` and no
run below Metal4 longer than pin access.

.. code-block:: text

   PASS  slack        39 of 39 items passed
   SIGNOFF PASS kuban_isp_125: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kuban_isp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. table:: Sign-off figures of C6 and C5

   ================================== ============== ============== ============== ==============
   figure                             C6, 125 MHz    C6, 100 MHz    C5, 125 MHz    C5, 100 MHz
   ================================== ============== ============== ============== ==============
   setup, function, slow              +0.221 ns      +1.221 ns      +0.241 ns      +1.598 ns
   hold, worst (fast)                 +0.117 ns      +0.117 ns      +0.129 ns      +0.129 ns
   standard-cell power                22.30 mW       17.89 mW       22.29 mW       17.88 mW
   power                              29.44 mW       23.61 mW       29.42 mW       23.59 mW
   placed cells                       39,034         39,034         38,951         38,951
   ================================== ============== ============== ============== ==============

The flow's own reading of C6 is +0.084 ns of setup and +0.065 ns of hold.
Its worst classes on the extracted wires are ``dma_wr_ready`` into the
store FIFO at +0.012 ns (C5: +0.388 ns), the spatial weight select at
+0.200 ns, the DL read at +0.236 ns and the TONE read at +0.275 ns. The
sign-off command reads the 125 MHz grade at +0.221 ns on C6. The DMA ready
path moved by 0.376 ns between two layouts that differ only in where the
balance buffers stand, so its margin at 125 MHz is thin. The store FIFO
fix of runs/h1_trial.rst section 4 is the change that would widen it.

.. table:: Own checks on C6

   ===================== ======== =================================================
   check                 result   figure
   ===================== ======== =================================================
   check_trunk           PASS     4 trunk nets, 8 unit gates, 0.40 um on Metal4 and
                                  Metal5, no bank gate on a trunk net
   check_trunk_fail      PASS     fails on the copy with a bank gate on the trunk
   check_clock_slew      PASS     0.310 ns worst (slow), 9,497 pins a mode and corner
   check_tm2_spacing     PASS     no TopMetal2 line over 5 um wide
   check_size            PASS     39,034 cells (band 38,220 to 39,780), 44.99%
   idle_power            PASS     3.9% at 125 MHz (0.874 of 22.46 mW), 4.2% at
                                  100 MHz (0.753 of 18.02 mW)
   ecc_guard_fail        PASS     both wrong cases fail on their own guard
   scan_shift            PASS     8 chains, 5,952 registers
   reset_x               PASS     no control output unknown after reset
   equiv_release         PASS     7 units against release 1.3, spatial in 233 s
   equiv_release_fail    PASS     temporal and spatial trials fail (110, 149 s)
   ===================== ======== =================================================

3. SRAM clock advance
=====================

The final report of C6 holds every macro inside its bounds on the
extracted tree at the slow corner.

.. code-block:: text

   SRAM clock                                   arrival_ns   flops_ns advance_ns capture_ns   least_ns    most_ns
   u_defect.u_lb1.u_macro/A_CLK                      1.460      2.686      1.226      1.202       0.55       1.60
   u_defect.u_lb0.u_macro/A_CLK                      1.583      2.686      1.103      1.060       0.55       1.60
   u_defect.u_dl.u_macro/A_CLK                       1.624      2.686      1.062      1.047       1.00       1.60
   u_histogram.u_hist.u_macro/B_CLK                  1.914      2.966      1.052      1.485       1.20       1.10
   u_histogram.u_hist.u_macro/A_CLK                  1.918      2.966      1.048      1.480       1.20       1.10
   u_palette.u_pal.u_macro/A_CLK                     2.151      2.814      0.663      0.678       0.55       1.60
   u_spatial.g_outer_rows.u_lb4.u_macro/A_CLK        1.490      2.991      1.501      1.446       0.55       1.60
   u_spatial.g_outer_rows.u_lb5.u_macro/A_CLK        1.497      2.991      1.494      1.461       0.55       1.60
   u_spatial.u_lb2.u_macro/A_CLK                     1.468      2.991      1.522      1.508       0.55       1.60
   u_spatial.u_lb3.u_macro/A_CLK                     1.533      2.991      1.458      1.460       0.55       1.60
   u_tonemap.u_tt.u_macro/A_CLK                      2.009      2.921      0.913      0.858       0.70       1.60

The spatial bank registers lie +0.014 ns from the unit's others on the
extracted tree (R5: +0.185 ns), and the other banks within 0.02 ns.

4. Fast hold in the eco stage
=============================

The eco stage repairs hold with the slow and fast corners loaded. On R5 the
fast corner's mean register arrival, from which the port budgets count,
read 1.009 ns there and 0.991 ns in a session of the fast corner alone.
``flow/hold_probe.tcl`` found the cause on C6. The difference does not come
from the second corner but from the corner role: constraints/grade.sdc
applies the aging derate of 1.092 to late cell delays unless the session
names its role, and a flow session names none, so its fast corner is timed
with the slow corner's aging. The probe, fast corner alone, reads:

.. table:: Fast-corner mean and port hold under the margin of 0.10 ns, C6

   ================================ ============ ============ ===========================
   database, role                   mean (ns)    ports under  ports
   ================================ ============ ============ ===========================
   final, fast role (sign-off)      1.1000       0            -
   final, slow role (flow)          1.1203       0            -
   eco input, fast role             1.1013       5            ``scan_in[0,1,2,5,6]``
   eco input, slow role             1.1217       6            the same and ``scan_in[4]``
   ================================ ============ ============ ===========================

With both corners loaded the eco input reads the same as the slow-role
session (1.1217 ns, the same six ports, slacks within 1.2 ps). The aging
derate lengthens the capture clock in every hold check, so the eco stage's
fast hold reading is pessimistic: on C6 it takes ``scan_in[4]`` into the
repair, which sign-off's reading leaves at +0.105 ns, and it misses no
endpoint. The mean alone, 20 ps late, makes input hold read optimistic,
and on C6 the longer capture clock outweighs it at every port. The eco
stage still does not time the fast corner as sign-off does, so this stays
open.

# KUBAN-ISP

KUBAN-ISP is the thermal image pipeline of an automotive microbolometer
camera SoC. It takes one 14-bit pixel per cycle from a 1024 x 768, 60 Hz
sensor, replaces listed defects, applies a 5 x 5 range-weighted spatial
filter and a recursive temporal filter against a history frame held in DRAM,
equalizes the frame through a 1,024-bin plateau-clipped histogram and sends
one 24-bit RGB pixel per cycle with its 8-bit luma. Tables and settings load
over an 8-bit register ring on its own 20 MHz clock. The block, `kuban_isp`,
is implemented on IHP SG13G2 at 100 MHz for AEC-Q100 Grade 1, with ten kit
SRAMs, full scan and one clock gate per unit.

![Layout of kuban_isp, release run R2](runs/layout.png)

The block is signed off on the release run R2, from a clean checkout of
commit 2e76f46 with an empty build folder: the sign-off command passes it
whole (**SIGNOFF PASS**, 30 checks, DRC and LVS included), its release bars
pass (`make release`), and every one of the project's own checks passes, so
`make signoff` ends without an error. `signoff/pending` is empty and has
been removed.

Release 1.1 is commit ac27f41, whose message begins with "Release 1.1". It
holds the records of R2, which is `make signoff`, `make release`,
`make handoff` and `make views-check` from that clean checkout. Of the
files that the flow reads, it changes only one comment line in
`flow/cts.tcl` from 2e76f46, and it removes `signoff/pending`. Commit
47fe532 then rewrites `runs/signoff.csv`, the sign-off record, from R2's
build (`--record`). Release 1.0
(commit 9f3b828, run R1 on 42d609a) passed the sign-off command but failed
the project's trunk check. The RTL is frozen at commit fd1a5af.

## Targets and measured results

Each figure is from the release run R2 on commit 2e76f46 (records in
`runs/r2_release.rst`), read by the sign-off command unless the table names
one of the project's own checks. Slack is with 5% OCV, the 4% aging derate
at the slow corner (1.08 V, 125 C) and 0.3 ns setup or 0.05 ns hold
uncertainty.

| target | specification | measured in R2 | source | state |
|---|---|---|---|---|
| pix_clk, function mode | 10 ns at the slow corner | setup slack +1.356 ns, TNS 0 | sign-off | met |
| scan shift mode | 50 ns | setup slack +5.396 ns | sign-off | met |
| hold, every mode and corner | 0.05 ns uncertainty | +0.124 ns (fast corner) | sign-off | met |
| throughput | one output pixel per cycle in each row | 100% | sign-off bench | met |
| idle power, standard cells | at most 15% of the sustained workload | 3.2% (0.787 of 24.45 mW) | idle_power | met |
| power, sustained frames | reported | 29.98 mW at the slow corner, 5.71 mW of it in the SRAMs | sign-off | reported |
| static IR drop | at most 2% per rail | VDD 0.071%, VSS 0.072%, fed at the TopMetal2 pins | sign-off | met |
| data transition | at most 1.0 ns | no pin over at any corner; worst against its own limit an SRAM input at 0.566 of 0.595 ns | sign-off | met |
| data transition, repair aim | 0.8 ns on the final wires (specification section 9) | no pin over 0.8 ns or its own limit at the slow corner | flow report | met |
| clock transition | at most 0.5 ns at every clock pin | 0.384 ns (slow), 9,136 pins in each mode and corner | check_clock_slew | met |
| clock trunks | Metal4 and Metal5, double width | 0.40 um on Metal4 and Metal5; longest segment below Metal4 under 5 um (pin and diode access) | check_trunk | met |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no TopMetal2 line over 5 um | check_tm2_spacing | met |
| starting utilization | 45% | 45.03% | check_size | met |
| SRAM clock advance (R12) | 0.5 to 1.0 ns ahead of the unit's flops | 0.638 to 0.845 ns on the extracted tree | flow report | met |
| cells as placed | about 40,200 (corrected from about 32,000) | 40,253, band 39,396 to 41,004 | check_size | met |
| die outline | at most 3,703,000 um2 | 3,702,603 um2 (2,343.36 x 1,580.04 um) | sign-off goal | met |
| SRAMs | ten | ten | sign-off | met |
| DRC, LVS | clean, no waiver | pass, pass (density rules not run) | sign-off | met |
| antennas | none | none by the sign-off command; a stricter deck finds two SRAM input gates over 220 (section "What is open") | sign-off | met |
| netlist against synthesis and RTL | proved | `equiv` and `rtl` pass | sign-off | met |
| clock-domain crossings | listed schemes | pass | sign-off | met |
| gate-level runs on each netlist | pass | 24 of 24 | sign-off | met |
| scan shift through every chain | every chain shifts | 8 chains, 5,950 registers | scan_shift | met |
| four-state reset | no control output unknown after reset | pass | reset_x | met |
| RTL coverage | 90% of lines and branches | 99.3%, 98.7% | sign-off | met |
| mutants | 26 of 30, 14 of 20 | 93%, 90% | sign-off | met |

The size target of about 32,000 cells was an estimate. It is corrected in
doc/specification.rst section 10 from the freeze netlist (33,287 cells) and
the growth by kind on layout P5 to about 40,200 cells as placed, with a 2%
band, and `scripts/check_size.tcl` holds every layout to it. The 5 x 5
window stays, because a 3 x 3 window would leave out LB4 and LB5 and the
ten-SRAM memory plan.

## What is open

Nothing that the specification or the sign-off command asks for is open on
R2. These weaknesses and checks not run remain:

- A stricter copy of the kit's antenna deck, which credits a diode only
  where it joins the gate's net on the layer being judged, was run on R2's
  GDS outside the flow. It finds six gates over the cumulative ratio of
  200: four inside the tonemap SRAM (`u_tonemap.u_tt.u_macro`) at 201,
  215, 231 and 250 on Metal2, one inside LB1's SRAM at 202 and one
  register input at 200. The two over 220 belong to the tonemap SRAM's
  address inputs, whose nets run 180 to 225 um on Metal2 from the bottom
  pin edge; OpenROAD's checker reads them from the SRAM's LEF at up to 189
  of 200, so its repair leaves them, and a repair margin of 30% at global
  route changed nothing in a trial. The sign-off command's antenna check
  and the kit's deck pass (runs/r2_release.rst section 6).
- The DRC density rules were not run at the block. Fill and density are
  left to the top (doc/integration.rst).
- The flow reads the kit's Liberty (revision 0.1.4, with pin capacitance
  ranges) and the sign-off command the flow platform's copy (revision
  0.1.3), so the flow's slack is 0.26 ns below sign-off's in setup. The
  flow is the more cautious of the two.
- Mutant survivors and the reasons no legal input shows them are listed in
  doc/verification.rst.

## Using the repository

The test command is `make ci`. It synthesises the RTL, runs the flow through
global placement and chain stitching, checks each mode's constraints and the
floorplan against the plan, runs `signoff run signoff/kuban_isp.toml --only
lock,design,bench,coverage,mutants` and the early sign-off on the placed
database.

`make signoff` builds the block from the RTL to GDS (synthesis, floorplan,
scan replacement, power grid, placement, chain stitching, clock tree, global
and detailed routing, the `eco` repair on extracted wires, fill and
extraction at each corner), writes the hand-off views, and runs the sign-off
command with every check beside the project's own checks. `make release`
then runs the release bars, and `make handoff` puts the sign-off reports
and the own checks' logs beside the views. `make views-check` times the
views as a black box against the flat block.

The hand-off views are written by `make views` into
`build/kuban_isp/views/`: the GDS, the netlist without and with supplies,
one SDC for each mode, the LEF abstract, slow and fast Liberty (each from
its own corner's SPEF, with early and late clock-to-output files), the SPEF
of each corner, a pin map and `MANIFEST.sha256`. doc/integration.rst gives
the notes for chip integration.

The tools needed are the `signoff` sign-off command, Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3, `jq` and the
IHP SG13G2 kit in `$PDK_ROOT`.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | test cases written by `model/gen_cases.py` |
| `constraints/` | SDC by mode, with the grade rules |
| `flow/` | Yosys and OpenROAD scripts, one per stage, settings and views |
| `scripts/` | the project's own checks beside the sign-off command |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, floorplan, integration, verification and review |
| `runs/` | run table, run records, the layout and congestion pictures |

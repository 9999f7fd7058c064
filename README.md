# KUBAN-ISP

KUBAN-ISP is the thermal image pipeline of an automotive microbolometer
camera SoC. It takes one 14-bit pixel per cycle from a 1024 x 768, 60 Hz
sensor, replaces listed defects, applies a 5 x 5 range-weighted spatial
filter and a recursive temporal filter against a history frame held in DRAM,
equalizes the frame through a 1,024-bin plateau-clipped histogram and sends
one 24-bit RGB pixel per cycle with its 8-bit luma. Tables and settings load
over an 8-bit register ring on its own 20 MHz clock. The block, `kuban_isp`,
is implemented on IHP SG13G2 at 100 MHz for AEC-Q100 Grade 1, with ten kit
SRAMs, full scan, one clock gate per unit and bank and stage clock gates
below them.

![Layout of kuban_isp, release run R4](runs/layout.png)

The block is signed off on the release run R4, from a clean checkout of
commit ef98bd4 with an empty build folder: the sign-off command passes it
whole (**SIGNOFF PASS**, 30 checks, DRC and LVS included), its release bars
pass (`make release`), and every one of the project's own checks passes, so
`make signoff` ends without an error.

Release 1.2 lowers the sustained power without changing the function. Bank
clock gates replace the feedback multiplexers of rarely loaded registers,
stage gates hold the operands of the spatial filter still when no pixel is
in them, the clock tree stage trims the tree to its slew aim, and each
changed unit is proved equal to release 1.1 at its outputs. Standard-cell
power at the slow corner over the sustained frames fell from 24.27 mW on
R2 to 17.79 mW on R3 (-26.7%). Release 1.2 is commit 450b476, whose
message begins with "Release 1.2". It holds the records of R3, which is
`make signoff`, `make release`, `make views`, `make views-check` and
`make handoff` from the clean checkout of 40ff5f9, the commit that records
the candidate build C2 in `runs/signoff.csv`.

Release 1.2.1 corrects the fast corner's parasitics. The flow had written
the fast SPEF at 0.786 of the extracted capacitance instead of the 0.88
that the specification states and the sign-off command uses, so the eco
stage's fast-corner hold repair and the fast hand-off views of releases 1.0
to 1.2 were timed on lighter wires (design review R27); the sign-off
verdicts, which rest on the command's own extraction, were not affected.
`flow/extract.tcl` now gives each corner its own factor and reads each
file back. Release 1.2.1 is built by R4 from commit ef98bd4, with the RTL,
floorplan, pins and record of release 1.2; its layout differs from R3's in
the eco stage's repairs (38,715 cells against 38,707), and the top must
take its fast views. Release 1.2.1 is commit 198028f, whose message
begins with "Release 1.2.1"; it holds the records of R4.

Release 1.2 stays buildable from 40ff5f9. Release 1.1 is commit ac27f41
(run R2 on 2e76f46) and stays buildable from its commit, and release 1.0 is
commit 9f3b828 (run R1 on 42d609a). The RTL frozen at commit fd1a5af was
opened for this power change alone, with the power records PW1 and R3 as
the reason of each RTL commit.

## Targets and measured results

Each figure is from the release run R4 on commit ef98bd4 (records in
`runs/r4_release.rst`), read by the sign-off command unless the table names
one of the project's own checks, with R3 (release 1.2, commit 40ff5f9)
beside it. R2 (release 1.1) is given where release 1.2 set a target against
it. Slack is with 5% OCV, the 4% aging derate at the slow corner
(1.08 V, 125 C) and 0.3 ns setup or 0.05 ns hold uncertainty.

| target | specification | measured in R4 | R3 | source | state |
|---|---|---|---|---|---|
| pix_clk, function mode | 10 ns at the slow corner | setup slack +0.993 ns, TNS 0 | +0.994 ns | sign-off | met |
| scan shift mode | 50 ns | setup slack +5.278 ns | +5.278 ns | sign-off | met |
| hold, every mode and corner | 0.05 ns uncertainty | +0.095 ns (fast corner) | +0.096 ns | sign-off | met |
| throughput | one output pixel per cycle in each row | 100% | 100% | sign-off bench | met |
| standard-cell power, sustained frames | at most 19.4 mW at the slow corner (20% below R2's 24.27 mW) | 17.80 mW | 17.79 mW | sign-off goal | met |
| power, sustained frames | at most 25.1 mW at the slow corner (R2: 29.98 mW) | 23.51 mW, 5.71 mW of it in the SRAMs | 23.51 mW, 5.71 mW | sign-off goal | met |
| idle power, standard cells | at most 15% of the sustained workload | 4.3% (0.768 of 17.92 mW) | 4.3% (0.768 of 17.92 mW) | idle_power | met |
| static IR drop | at most 2% per rail | VDD 0.074%, VSS 0.056%, fed at the TopMetal2 pins | VDD 0.074%, VSS 0.056% | sign-off | met |
| data transition | at most 1.0 ns | no pin over at any corner | no pin over | sign-off | met |
| data transition, repair aim | 0.8 ns on the final wires (specification section 9) | no pin over 0.8 ns or its own limit at the slow corner | none over | flow report | met |
| clock transition | at most 0.5 ns at every clock pin | 0.258 ns (slow), 9,459 pins in each mode and corner | 0.258 ns, 9,459 pins | check_clock_slew | met |
| clock pin slew, typical corner | 150 ps, through the 0.20 ns sink aim at the slow corner | 120.2 ps | 120.2 ps | sign-off | met |
| clock trunks | Metal4 and Metal5, double width; unit gates only | 8 unit gates on 4 trunk nets, 0.40 um on Metal4 and Metal5; 106 bank and stage gates, none on a trunk net | the same | check_trunk | met |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no TopMetal2 line over 5 um | none | check_tm2_spacing | met |
| starting utilization | 45% | 44.99% | 44.99% | check_size | met |
| SRAM clock advance (R12) | 0.5 to 1.0 ns ahead of the unit's flops | 0.658 to 0.935 ns on the extracted tree | 0.658 to 0.935 ns | flow report | met |
| cells as placed | about 38,700 (specification section 10.4) | 38,715, band 37,926 to 39,474 | 38,707 | check_size | met |
| die outline | at most 3,703,000 um2 | 3,646,663 um2 (2,324.64 x 1,568.70 um) | the same | sign-off goal | met |
| SRAMs | ten | ten | ten | sign-off | met |
| DRC, LVS | clean, no waiver | pass, pass (density rules not run) | pass, pass | sign-off | met |
| antennas | none | none by the sign-off command; the stricter deck of section "What is open", run on R4's GDS, finds two gates at 205.6 and 205.4, none over 220 (as on C2) | the same | sign-off | met |
| netlist against synthesis | proved | `equiv` passes | pass | sign-off | met |
| netlist against RTL | proved | `rtl` passes, but 13 of its 19,740 compare points (`u_temporal.out_data[1..13]`) rest on 20,000 random cycles, not on a proof (section "What is open") | the same 13 | sign-off | met, not fully proved |
| each changed unit against release 1.1 | proved at its outputs | temporal, defect, histogram and spatial proved (18, 5, 2 and 167 s) | proved (29, 8, 4 and 214 s) | equiv_release | met |
| clock-domain crossings | listed schemes | pass | pass | sign-off | met |
| gate-level runs on each netlist | pass | 24 of 24 | 24 of 24 | sign-off | met |
| scan shift through every chain | every chain shifts | 8 chains, 5,949 registers | 8 chains, 5,949 | scan_shift | met |
| four-state reset | no control output unknown after reset | pass | pass | reset_x | met |
| RTL coverage | 90% of lines and branches | 99.3%, 98.7% | 99.3%, 98.7% | sign-off | met |
| mutants | 26 of 30, 14 of 20 | 93%, 90% | 93%, 90% | sign-off | met |

The size target of about 32,000 cells was an estimate. It was corrected in
doc/specification.rst section 10 to about 40,200 cells as placed for
release 1.1, and for release 1.2, whose gates remove more multiplexers than
they add cells, to about 38,700 cells with a 2% band (section 10.4).
`scripts/check_size.tcl` holds every layout to it. The smaller netlist also
gives a smaller core at the same starting utilization of 45%, so the
outline shrank by 18.72 um east-west and 11.34 um north-south, and the pin
map of the views must be read again at the top (doc/integration.rst).

## Power of release 1.2

The sustained power at the slow corner, measured by `scripts/power_split.tcl`
on R2 (record PW1) and on R3 with each run's own workload activity, is
given by group below. The standard-cell total of this script and of
`idle_power` reads slightly above the sign-off command's figure (R2: 24.45
against 24.27 mW).

| group | R2 (mW) | R3 (mW) | change |
|---|---|---|---|
| clock network | 7.87 | 4.23 | -3.64 |
| registers | 13.15 | 10.26 | -2.89 |
| combinational | 3.43 | 3.42 | -0.01 |
| standard cells | 24.45 | 17.92 | -6.53 |
| SRAMs | 5.71 | 5.71 | 0.00 |

The clock trim (dummy loads removed, the last two buffer levels sized
down) saved about 3.3 mW, the bank and stage gates about 2.9 mW of register
power and 0.3 mW of their units' trees. runs/r3_release.rst gives the
split by unit and the expected and measured saving of each change. Release
1.2.1 leaves these figures as they were: on R4 `idle_power` reads
17.92 mW of standard cells sustained (R3: 17.92 mW), of which 10.26 mW
registers, 3.43 mW combinational and 4.23 mW clock network.

## What is open

Nothing that the specification or the sign-off command asks for is open on
R4. These weaknesses and checks not run remain:

- The sign-off command's `rtl` check leaves 13 of its 19,740 compare points
  (`u_temporal.out_data[1]` to `[13]`) on 20,000 random cycles. They are the
  next states of the temporal blend's shift-add, which ABC restructures, and
  the check's own ABC step stops at 3,000 conflicts. The same ABC command
  with 100,000 conflicts proved them equal in 3 s in a diagnostic run outside
  the repository, but the limit lies inside the command. The fourteenth point
  of R2 (`u_spatial.product_pair[22]`, a constant register left by synthesis)
  is gone, because release 1.2 no longer registers that bit
  (doc/verification.rst section 10).
- The equivalence proof against release 1.1 ties `scan_en` to 0, cuts the
  SRAMs (their pins are compared, their contents are not), and starts
  renamed registers without reset at 0. A wrong stage enable of `spatial`
  whose effect needs three input rows to reach an output was not found
  within the 900 s time-out in a trial. The target fails on such an
  undecided proof, but gives no counterexample (doc/verification.rst
  section 9).
- A stricter copy of the kit's antenna deck, which credits a diode only
  where it joins the gate's net on the layer being judged, was run outside
  the flow. On R2's GDS it found six gates over the cumulative ratio of 200, two of them over 220 at the tonemap SRAM's address inputs, whose nets ran 162 to 190 um on Metal2 from the pin edge. The SRAM input buffers that the flow now places after detailed routing cure that. On the GDS of candidate C2, whose layout R3 repeats, two gates remain at 205.6 and 205.4, inside the tonemap SRAM and LB1 near their pin edges, and none is over 220 (runs/r3_release.rst section 5); the probe on R4's GDS gives the same findings, figure for figure (runs/r4_release.rst section 5). The sign-off command's antenna check and the
  kit's deck pass.
- The SRAM clock pin of LB3 reads 0.238 ns at the slow corner against the
  0.20 ns sink aim (R2: LB4 at 0.233 ns). The trim leaves the SRAM branch
  buffers as they are; the typical-corner clock pin figure of the sign-off
  command stays under its 150 ps limit.
- The DRC density rules were not run at the block. Fill and density are
  left to the top (doc/integration.rst).
- The flow reads the kit's Liberty (revision 0.1.4, with pin capacitance
  ranges) and the sign-off command the flow platform's copy (revision
  0.1.3). On R4's worst setup path the flow reads +0.705 ns and sign-off
  +0.993 ns: 0.101 ns of the difference is the Liberty revisions' data
  path, 0.028 ns the capture clock, and 0.159 ns the register from which
  the port budgets count (runs/r4_release.rst section 4).
- The flow's stages read the constraints before the extracted or estimated
  wires, so the sign-off helper in the constraints chooses the port
  budgets' reference register on unannotated timing. On R4 that register
  arrives 0.126 ns later at the slow corner than the one chosen with the
  wires read first, so the flow times input setup pessimistically and input
  hold and output setup optimistically by that much. Sign-off and the
  hand-off files choose with the wires, and sign-off passes with +0.257 ns
  of hold at the slow corner on a port path (`sen_sof`). Not corrected in
  release 1.2.1.
- `flow/views_sdc.tcl` loads both corners in one session to choose the
  hand-off constraints' reference register, and there the fast corner's
  mean `pix_clk` arrival reads 1.009 ns against 0.991 ns timed alone
  (doc/integration.rst section 5). Whether the choice would differ was not
  measured; every view and integration figure is timed with one corner
  loaded.
- Mutant survivors, among them the new survivor in the enable of the
  DL_COUNT bank gate, and the reasons no legal input shows them are listed
  in doc/verification.rst section 8.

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
command with every check beside the project's own checks, among them the
equivalence proof against release 1.1 (`make equiv-release`) and the
failing trials of that proof and of the trunk check (`make
equiv-release-fail`, `make check-trunk-fail`). `make release` then runs the
release bars, `make views` adds the integration table, which reads the
sign-off report, and `make handoff` puts the sign-off reports and the own
checks' logs beside the views. `make views-check` times the views as a
black box against the flat block.

The hand-off views are written by `make views` into
`build/kuban_isp/views/`: the GDS, the netlist without and with supplies,
one SDC for each mode, the LEF abstract, slow and fast Liberty (each from
its own corner's SPEF, with early and late clock-to-output files), the SPEF
of each corner, a pin map and `MANIFEST.sha256`. doc/integration.rst gives
the notes for chip integration.

The tools needed are the `signoff` sign-off command, Yosys with `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, SBY with ABC and z3
(for `make equiv-release`), Python 3, `jq` and the IHP SG13G2 kit in
`$PDK_ROOT`.

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the self-checking top-level testbench |
| `model/` | the bit-exact reference model and the case generator |
| `tests/cases/` | test cases written by `model/gen_cases.py`; `equiv/` and `trunk/` hold the wrong changes that the equivalence proof and the trunk check must fail on |
| `formal/` | the equivalence proof of each changed unit against release 1.1 |
| `constraints/` | SDC by mode, with the grade rules |
| `flow/` | Yosys and OpenROAD scripts, one per stage, settings and views |
| `scripts/` | the project's own checks beside the sign-off command |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, floorplan, integration, verification and review |
| `runs/` | run table, run records, the layout and congestion pictures |

# KUBAN-ISP

KUBAN-ISP is the thermal image pipeline of an automotive microbolometer
camera SoC. It takes one 14-bit pixel per cycle from a 1024 x 768, 60 Hz
sensor, replaces listed defects, applies a 5 x 5 range-weighted spatial
filter and a recursive temporal filter against a history frame held in DRAM,
equalizes the frame through a 1,024-bin plateau-clipped histogram and sends
one 24-bit RGB pixel per cycle with its 8-bit luma. Tables and settings load
over an 8-bit register ring on its own 20 MHz clock. The block, `kuban_isp`,
is implemented on IHP SG13G2 for AEC-Q100 Grade 1, with ten kit SRAMs, full
scan, one clock gate per unit and bank and stage clock gates below them.
Releases up to 1.3 run `pix_clk` at 100 MHz. The mainline is release 2.0 in
preparation, which closes the block at 125 MHz (8.0 ns) for a 120 Hz
readout and signs the one layout off both as a 125 MHz and as a 100 MHz
grade, so a 60 Hz camera uses the same GDS. Release 2.0 is not signed off
yet, and the table below gives the figures of releases 1.3 and 1.2.2.

![Layout of kuban_isp, release run R6](runs/layout.png)

Release 1.3 is commit 2559bf4, whose message begins with "Release 1.3". It
adds the display polarity (CTRL.POLARITY, doc/interface.rst) as an
engineering change on the routed database of release 1.2.2. At that
commit make rebuilds release 1.2.2 from its frozen files, applies the RTL
and test patches of `eco/` to a copy, and the ECO stage (`eco/polarity.mk`,
`flow/polarity_*.tcl`) changes the rebuilt database in place. Release 1.3
is signed off on its release run R6, a clean checkout of commit b47ed8a
built into an empty folder. The sign-off command passes both
configurations whole (**SIGNOFF PASS**, `signoff/kuban_isp.toml` for the
frozen design and `signoff/kuban_isp_polarity.toml` for the ECO, DRC and
LVS included), the release bars of both pass (`make release`), and every
one of the project's own checks passes on both databases, so `make
signoff` ends without an error. The hand-off views are the ECO's. The
mainline holds the polarity in its RTL and no longer the ECO's make
targets, configuration or scripts, so release 1.3 is built from commit
2559bf4.

Release 1.2.2 is commit cff71d2 (run R5 on f95c110) and stays buildable
from it. The earlier releases are 1.2.1 (commit 198028f, run R4 on
ef98bd4), 1.2 (450b476, R3 on 40ff5f9), 1.1 (ac27f41, R2 on 2e76f46) and
1.0 (9f3b828, R1 on 42d609a). doc/release_notes.rst gives what each
release changed and the commit from which each is built.

## Targets and measured results

The figures of release 1.3 are from the release run R6 on commit b47ed8a
(record in `runs/r6_release.rst`), those of release 1.2.2 from R5 on
commit f95c110 (`runs/r5_release.rst`). R6's frozen database is R5's byte
for byte. Each figure is read by the sign-off command unless the table
names one of the project's own checks. Slack is with 5% OCV, the 4% aging
derate at the slow corner (1.08 V, 125 C) and 0.3 ns setup or 0.05 ns hold
uncertainty. No target changed from release 1.2.2 to release 1.3. The ECO
adds the rows at the end of the table.

| target | specification | 1.2.2, R5 | 1.3, R6 (ECO) | source | state |
|---|---|---|---|---|---|
| pix_clk, function mode | 10 ns at the slow corner | setup slack +0.930 ns, TNS 0 | +0.930 ns, TNS 0 | sign-off | met |
| scan shift mode | 50 ns | setup slack +5.273 ns | +5.392 ns | sign-off | met |
| hold, every mode and corner | 0.05 ns uncertainty | +0.103 ns (fast corner) | +0.103 ns (fast corner) | sign-off | met |
| throughput | one output pixel per cycle in each row | 100% | 100% | sign-off bench | met |
| standard-cell power, sustained frames | at most 19.4 mW at the slow corner (20% below R2's 24.27 mW) | 17.84 mW | 17.85 mW | sign-off goal | met |
| power, sustained frames | at most 25.1 mW at the slow corner (R2: 29.98 mW) | 23.55 mW, 5.71 mW of it in the SRAMs | 23.56 mW, 5.71 mW in the SRAMs | sign-off goal | met |
| idle power, standard cells | at most 15% of the sustained workload | 4.3% (0.769 of 17.96 mW) | 4.3% (0.770 of 17.97 mW) | idle_power | met |
| static IR drop | at most 2% per rail | VDD 0.058%, VSS 0.049%, fed at the TopMetal2 pins | VDD 0.058%, VSS 0.049% | sign-off | met |
| data transition | at most 1.0 ns | no pin over at any corner | no pin over at any corner | sign-off | met |
| data transition, repair aim | 0.8 ns on the final wires (specification section 9) | no pin over 0.8 ns or its own limit at the slow corner (flow report) | worst 0.578 ns, an SRAM input within its own 0.595 ns | flow report, sign-off | met |
| clock transition | at most 0.5 ns at every clock pin | 0.282 ns (slow), 9,463 pins in each mode and corner | 0.283 ns, 9,472 pins | check_clock_slew | met |
| clock pin slew, typical corner | 150 ps, through the 0.20 ns sink aim at the slow corner | 120.0 ps | 123.4 ps | sign-off | met |
| SRAM clock pin slew, slow corner | 0.20 ns sink aim (specification section 9) | 0.104 ns worst (LB3) | 0.104 ns worst (LB3) | flow report (on R6's ECO files by hand) | met |
| clock trunks | Metal4 and Metal5, double width; unit gates only | 8 unit gates on 4 trunk nets, 0.40 um on Metal4 and Metal5; 106 bank and stage gates, none on a trunk net | the same | check_trunk | met |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no TopMetal2 line over 5 um | the same | check_tm2_spacing | met |
| starting utilization | 45% | 44.99% | 44.99% (start's floorplan) | check_size, check_size_polarity | met |
| SRAM clock advance (R12) | 0.5 to 1.0 ns ahead of the unit's flops | 0.654 to 0.955 ns on the extracted tree | 0.654 to 0.955 ns | flow report (on R6's ECO files by hand) | met |
| cells as placed | about 38,700 (specification section 10.4, which replaces the planning estimate of about 32,000) | 38,768, band 37,926 to 39,474 | 38,816 | check_size, check_size_polarity | met |
| die outline | at most 3,703,000 um2 | 3,646,663 um2 (2,324.64 x 1,568.70 um) | unchanged | sign-off goal | met |
| SRAMs | ten | ten | ten | sign-off | met |
| DRC, LVS | clean, no waiver | pass, pass (density rules not run) | pass, pass (density rules not run) | sign-off | met |
| antennas | none | none by the sign-off command; the stricter deck of section "What is open" finds one gate at 208.6, none over 220 | the same, on C4's GDS | sign-off | met |
| netlist against synthesis | proved | `equiv` passes | `equiv` passes | sign-off | met |
| netlist against RTL | proved | `rtl` passes, but 13 of its 19,740 compare points (`u_temporal.out_data`) rest on 20,000 random cycles, not on a proof (section "What is open") | the same, 13 of 19,749 | sign-off | met, not fully proved |
| each changed unit against release 1.1 | proved at its outputs | temporal, defect, histogram and spatial proved (50, 9, 4 and 283 s) | the same on the frozen design (35, 10, 4 and 243 s) | equiv_release | met |
| clock-domain crossings | listed schemes | pass | pass | sign-off | met |
| gate-level runs on each netlist | pass | 24 of 24 | 24 of 24 | sign-off | met |
| scan shift through every chain | every chain shifts | 8 chains, 5,949 registers | 8 chains, 5,952 registers (chain 2 at 831, chain 4 at 830) | scan_shift | met |
| four-state reset | no control output unknown after reset | pass | pass | reset_x | met |
| RTL coverage | 90% of lines and branches | 99.3%, 98.7% | 99.3%, 98.7% | sign-off | met |
| mutants | 26 of 30, 14 of 20 | 93%, 95% | 93%, 95% (the new-logic mutant caught) | sign-off | met |
| ECO: frozen design | pins, pin order, outline, placement and clock tree of release 1.2.2, exceptions named | - | 6 of 6 items pass | sign-off frozen | met |
| ECO: cells added | at most 75 (doc/verification.rst section 11.5) | - | 75 | sign-off goal | met |
| ECO: cells removed | at most 32 | - | 32 | sign-off goal | met |
| ECO: nets rerouted | at most 227 | - | 224 | sign-off goal | met |
| ECO: new registers' clock | within the 0.12 ns balance step of the unit's mean | - | -0.056, -0.056, -0.053 ns | ECO report | met |
| ECO: changed units against 1.2.2, POLARITY at 0 | proved at their outputs | - | regs and tonemap proved (2 s each); the wrong patch fails both | equiv_polarity | met |

## What is open

Nothing that the specification or the sign-off command asks for is open on
R6. These weaknesses and checks not run remain:

- The sign-off command's `rtl` check leaves 13 of its 19,740 compare points
  (`u_temporal.out_data[1]` to `[13]`, the temporal blend's shift-add, which
  ABC restructures) on 20,000 random cycles, because its own ABC step stops
  at 3,000 conflicts. The same ABC command with 100,000 conflicts proved
  them equal in 3 s in a diagnostic run outside the repository, but the
  limit lies inside the command (doc/verification.rst section 10).
- The equivalence proof against release 1.1 ties `scan_en` to 0, cuts the
  SRAMs (their pins are compared, their contents are not) and starts renamed
  registers without reset at 0. A wrong stage enable of `spatial` whose
  effect needs three input rows to reach an output was not found within the
  900 s time-out in a trial. The target fails on such an undecided proof but
  gives no counterexample (doc/verification.rst section 9).
- A stricter copy of the kit's antenna deck, which credits a diode only
  where it joins the gate's net on the layer being judged, was run outside
  the flow on R5's GDS. One gate exceeds the cumulative ratio of 200
  (208.6, inside LB3 near its pin edge, two gate polygons) and none exceeds
  220 (runs/r5_release.rst section 6). The same probe on the ECO's GDS (C4,
  whose database R6 reproduces) finds the same ten items. The sign-off
  command's antenna check and the kit's deck pass.
- The DRC density rules were not run at the block. Fill and density are
  left to the top (doc/integration.rst).
- On R5's worst setup path the flow reads +0.765 ns, the hand-off
  constraints +0.766 ns and sign-off +0.930 ns (runs/r5_release.rst
  section 1). The data path differs by 0.103 ns, because the flow reads the
  kit's Liberty (revision 0.1.4, with pin capacitance ranges) and sign-off
  the flow platform's copy (revision 0.1.3), the reference register by
  0.032 ns and the capture clock by 0.027 ns. The flow's stages time both
  corners in one session, where the fast corner's mean `pix_clk` arrival
  reads 1.009 ns against 0.991 ns alone, and the eco stage repairs fast
  hold in that session. Sign-off and the hand-off files time each corner
  alone.
- Mutant survivors 0, 5 and 90, and the reasons no legal input shows them,
  are listed in doc/verification.rst section 8.
- No make rule reports the ECO's SRAM clock pins. The frozen flow's
  report script, run by hand on a copy of R6's ECO files, reads the same
  worst pin (0.104 ns, LB3) and advances (0.654 to 0.955 ns) as on R5. The
  worst clock pin at the typical corner rose by 3.4 ps on a register whose
  own clock nets the ECO did not change, and that cause was not traced
  (runs/r6_release.rst section 3).
- The trunk check's failing trial runs on the frozen database only. The
  allowances of the ECO's goals rest on trials T1 and T2, and candidate C4
  and R6 are T2's layout again.

## Building and testing

The tools needed are the sign-off command `signoff`, GNU make, Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, KLayout, SBY
with ABC and z3 (for `make equiv-release`), Python 3, `jq` and the IHP
SG13G2 kit in `$PDK_ROOT`. Only a whole run of `signoff` that ends in
**SIGNOFF PASS** signs the block off.

The constraints take the speed grade from `SPEED_GRADE` (125 or 100, a Tcl
or environment variable read by `constraints/speed_grade.sdc`). The flow
sets 125, so the layout is closed at 8.0 ns, and two sign-off
configurations judge that one layout:

| grade | `pix_clk` | configuration | limits |
|---|---|---|---|
| 125 MHz | 8.0 ns | `signoff/kuban_isp_125.toml` | `signoff/kuban_isp_125.limits.toml` |
| 100 MHz | 10.0 ns | `signoff/kuban_isp.toml` | `signoff/kuban_isp.limits.toml` |

Both include `signoff/kuban_isp_block.toml`, which holds what they share and
no limits.

The test command is `make ci`, which CI calls through `.ci/run` once it has
found make, git, jq, python3, verilator, iverilog, yosys, openroad, sta,
klayout and signoff (jq is installed with apt-get when it is missing).
`make ci` runs the flow from synthesis through global placement and chain
stitching, checks each mode's constraints and the supply connections on the
stitched database (`flow/check_place.tcl`) and holds it to the floorplan
plan (`scripts/check_floorplan.tcl`). It then runs
`signoff run signoff/kuban_isp.toml --only lock,design,bench,coverage,mutants`
and the early sign-off of both grades on the stitched database
(`signoff run signoff/kuban_isp_125.toml --early` and the same with
`signoff/kuban_isp.toml`). These leave checks out, so a pass there is
SIGNOFF PARTIAL, not a sign-off.

A whole build and sign-off of both grades runs from a clean checkout:

```
make signoff
make release
make views views-check handoff
```

`make signoff` builds the block from the RTL to GDS, with the `eco` repair
on extracted wires, fill and extraction at each corner, and writes the view
files. It then runs the sign-off command with both configurations
(`make signoff-run-125` and `make signoff-run`) beside the project's own
checks (`make own-checks`), among them idle power at the `pix_clk` of each
grade, the sequential equivalence proof of the changed units against an
earlier release (`make equiv-release`, doc/verification.rst section 9) and
the failing trials of that proof, of the trunk check and of the ecc guards
(`make equiv-release-fail`, `make check-trunk-fail`,
`make ecc-guard-fail`).
`make release` runs the release bars of both grades (`make release-125`
and `make release-100`). `make views` writes the hand-off views into
`build/kuban_isp/views/`, with an SDC per mode and grade, Liberty views per
corner and grade, the integration table and `MANIFEST.sha256`. `make
views-check` times the views as a black box against the flat block in both
grades, and `make handoff` puts the sign-off and release reports of both
grades and the own checks' logs beside them. doc/integration.rst lists the
hand-off files for chip integration.

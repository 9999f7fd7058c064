# KUBAN-ISP

KUBAN-ISP is the thermal image pipeline of an automotive microbolometer
camera SoC. It takes one 14-bit pixel per cycle from a 1024 x 768 sensor,
replaces listed defects, applies a 5 x 5 range-weighted spatial filter and
a recursive temporal filter against a history frame held in DRAM,
equalizes the frame through a 1,024-bin plateau-clipped histogram and sends
one 24-bit RGB pixel per cycle with its 8-bit luma. Tables and settings load
over an 8-bit register ring on its own 20 MHz clock. The block, `kuban_isp`,
is implemented on IHP SG13G2 for AEC-Q100 Grade 1, with ten kit SRAMs, full
scan, one clock gate per unit and bank and stage clock gates below them.
The layout is closed with `pix_clk` at 125 MHz (8.0 ns) for a 120 Hz
readout and is signed off both as a 125 MHz and as a 100 MHz grade, so a
camera that reads the sensor at 60 Hz uses the same GDS.

![Layout of kuban_isp, release run R7](runs/layout.png)

The mainline is release 2.0, commit c21b6a7, whose message begins with
"Release 2.0". Its function is that of release 1.3, with the display
polarity (CTRL.POLARITY, doc/interface.rst) in the RTL from the start, and
the block is implemented afresh at 8.0 ns. Release 2.0 is signed off on its
release run R7, a clean checkout of commit a45ba7e built into an empty
folder. The sign-off command passes both configurations whole
(**SIGNOFF PASS**, `signoff/kuban_isp_125.toml` and
`signoff/kuban_isp.toml`, DRC and LVS included), the release bars of both
pass (`make release`), and every one of the project's own checks
passes on the one database, so `make signoff` ends without an error
.

Release 1.3 is commit 2559bf4 (run R6 on b47ed8a). It added the display
polarity as an engineering change on the routed database of release 1.2.2,
whose make targets, configuration and scripts are not in the mainline, so
release 1.3 is built from its own commit. Release 1.2.2 is commit cff71d2
(run R5 on f95c110) and stays buildable from it. The earlier releases are
1.2.1 (commit 198028f, run R4 on ef98bd4), 1.2 (450b476, R3 on 40ff5f9),
1.1 (ac27f41, R2 on 2e76f46) and 1.0 (9f3b828, R1 on 42d609a).
doc/release_notes.rst gives what each release changed and the commit from
which each is built.

## Targets and measured results

The figures of release 2.0 are those of its release run R7 on commit
a45ba7e, which builds the layout of candidate C6 (`runs/c6_candidate.rst`)
again. Both grades are read on the one database. The figures of
release 1.3 are those of R6 on commit b47ed8a (`runs/r6_release.rst`), the
polarity ECO on release 1.2.2's layout, signed off at 100 MHz only. Each
figure is read by the sign-off command unless the table names one of the
project's own checks. Slack is with 5% OCV, the 4% aging derate at the
slow corner (1.08 V, 125 C) and 0.3 ns setup or 0.05 ns hold uncertainty
in both grades. Where a figure does not depend on the clock, the 100 MHz
column says "the same".

| target | specification | 1.3, R6 | 2.0, 125 MHz | 2.0, 100 MHz | source | state |
|---|---|---|---|---|---|---|
| pix_clk, function mode | 8.0 ns (125 MHz) or 10 ns (100 MHz) at the slow corner | setup slack +0.930 ns, TNS 0 | +0.221 ns, TNS 0 | +1.221 ns, TNS 0 | sign-off | met |
| scan shift mode | 50 ns | setup slack +5.392 ns | +3.453 ns | +5.453 ns | sign-off | met |
| hold, every mode and corner | 0.05 ns uncertainty | +0.103 ns (fast corner) | +0.117 ns (fast corner) | +0.117 ns | sign-off | met |
| throughput | one output pixel per cycle in each row | 100% | 100% | 100% | sign-off bench | met |
| standard-cell power, sustained frames | at most 24.25 mW at 125 MHz and 19.4 mW at 100 MHz, slow corner (specification section 11) | 17.85 mW | 22.30 mW | 17.89 mW | sign-off goal | met |
| power, sustained frames | at most 31.37 mW at 125 MHz and 25.1 mW at 100 MHz | 23.56 mW, 5.71 mW in the SRAMs | 29.44 mW, 7.14 mW of it in the SRAMs | 23.61 mW, 5.71 mW in the SRAMs | sign-off goal | met |
| idle power, standard cells | at most 15% of the sustained workload at the same pix_clk | 4.3% (0.770 of 17.97 mW) | 3.9% (0.874 of 22.46 mW) | 4.2% (0.753 of 18.02 mW) | idle_power | met |
| static IR drop | at most 2% per rail | VDD 0.058%, VSS 0.049% | VDD 0.064%, VSS 0.078%, fed at the TopMetal2 pins | VDD 0.052%, VSS 0.062% | sign-off | met |
| data transition | at most 1.0 ns | no pin over at any corner | no pin over at any corner | the same | sign-off | met |
| data transition, repair aim | 0.8 ns on the final wires (specification section 9) | worst 0.578 ns, an SRAM input within its own 0.595 ns | no pin over 0.8 ns or its own limit (flow report), worst 0.586 ns at LB4's A_REN within its own 0.595 ns | the same | flow report, sign-off | met |
| clock transition | at most 0.5 ns at every clock pin | 0.283 ns, 9,472 pins | 0.310 ns (slow), 9,497 pins in each mode and corner | the same | check_clock_slew | met |
| clock pin slew, typical corner | 150 ps, through the 0.20 ns sink aim at the slow corner | 123.4 ps | 118.9 ps | 118.9 ps | sign-off | met |
| SRAM clock pin slew, slow corner | 0.20 ns sink aim (specification section 9) | 0.104 ns worst (LB3) | 0.103 ns worst (LB3) | the same | flow report | met |
| clock trunks | Metal4 and Metal5, double width, unit gates only | 8 unit gates on 4 trunk nets, 0.40 um on Metal4 and Metal5, and none of 106 bank and stage gates on a trunk net | the same, and the failing trial finds a bank gate put on `clock_trunk_east` | the same | check_trunk, check_trunk_fail | met |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no TopMetal2 line over 5 um | the same | the same | check_tm2_spacing | met |
| starting utilization | 45% | 44.99% | 44.99% | the same | check_size | met |
| SRAM read, least advance per macro | read data registers at least 1.20 (HIST), 1.00 (DL), 0.70 (TT) or 0.55 ns (others) behind their macro (specification section 9) | 0.654 to 0.955 ns ahead of the unit, in one window for every macro | every macro above its least, the closest DL at 1.047 ns and HIST at 1.480 ns | the same | flow report | met |
| SRAM inputs, most advance per macro | at most 1.10 (HIST) or 1.60 ns (others) ahead of the unit's registers | as above | every macro below its most, the closest HIST at 1.052 ns and LB2 at 1.522 ns | the same | flow report | met |
| spatial bank skew | within the 0.12 ns balance step on extracted wires | +0.185 ns (R5's tree, which R6 keeps) | +0.014 ns, the other banks within 0.02 ns | the same | flow report | met |
| cells as placed | about 39,000 (specification section 10.5) | 38,816 (band 37,926 to 39,474 of release 1.2.2) | 39,034, band 38,220 to 39,780 | the same | check_size | met |
| die outline | at most 3,703,000 um2 | 3,646,663 um2 (2,324.64 x 1,568.70 um) | 3,647,416 um2 (2,325.12 x 1,568.70 um) | the same | sign-off goal | met |
| SRAMs | ten | ten | ten | ten | sign-off | met |
| DRC, LVS | clean, no waiver | pass, pass (density rules not run) | pass, pass (density rules not run) | pass, pass | sign-off | met |
| antennas | none | none by the sign-off command, but the stricter deck finds one gate at 208.6 and none over 220 | none by the sign-off command, the stricter deck not run | none | sign-off | met |
| netlist against synthesis | proved | `equiv` passes | `equiv` passes | `equiv` passes | sign-off | met |
| netlist against RTL | proved | `rtl` passes, but 13 of its 19,749 compare points rest on 20,000 random cycles | `rtl` passes, all 19,749 compare points proved | the same | sign-off | met |
| each changed unit against the previous base | proved at its outputs | temporal, defect, histogram and spatial against release 1.1 (35, 10, 4 and 243 s) | top-level wiring, temporal, defect, histogram, spatial, tonemap and regs against release 1.3 (0, 38, 10, 4, 233, 1 and 2 s) | the same | equiv_release | met |
| equivalence, failing trials | a unit with a gate held open fails | both wrong changes found (33 s, 105 s) | temporal and spatial trials fail (110 s, 149 s) | the same | equiv_release_fail | met |
| ecc guards, failing trial | each guard of the ecc run fails on its wrong case | not run | `size_min` and `frame_err` in place of the ecc case each fail on their own guard alone | the same | ecc_guard_fail | met |
| clock-domain crossings | listed schemes | pass | pass | pass | sign-off | met |
| gate-level runs on each netlist | pass | 24 of 24 | 24 of 24 | 24 of 24 | sign-off | met |
| scan shift through every chain | every chain shifts | 8 chains, 5,952 registers | 8 chains, 5,952 registers | the same | scan_shift | met |
| four-state reset | no control output unknown after reset | pass | pass, 402 checks | the same | reset_x | met |
| RTL coverage | 90% of lines and branches | 99.3%, 98.7% | 99.3%, 98.7% | 99.3%, 98.7% | sign-off | met |
| mutants | 26 of 30, 14 of 20 | 93%, 95% | 93%, 90% | 93%, 90% | sign-off | met |

The bench runs `pix_clk` at 10 ns in both configurations, and the power
figures of the 125 MHz grade come from the workload run at 8.0 ns. The
rows that release 1.3 added for its ECO (frozen design, cells added and
removed, nets rerouted, the new registers' clock and the proof at
POLARITY 0) are in the README of its commit 2559bf4.

## What is open

Nothing that the specification or the sign-off command asks for is open on
R7. These weaknesses and checks not run remain:

- At 125 MHz the flow reads the path from `dma_wr_ready` into the store
  output register (`u_temporal.dma_wr_data[12]`) at +0.012 ns on the
  extracted wires, against +0.388 ns on candidate C5, whose layout
  differs only in where the unit balance buffers stand. The sign-off
  command reads the same path as the overall worst at +0.221 ns. The
  margin moves by a third of a nanosecond with the clock tree, so it is
  thin, and the store FIFO change tried on trial H1 would widen it
  (`runs/h1_trial.rst` section 4, `runs/c6_candidate.rst` section 2).
- The flow's stages, the eco stage's hold repair among them, time the
  fast corner with the slow corner's aging derate, because
  `constraints/grade.sdc` applies it unless a session names its corner
  role. The fast mean `pix_clk` arrival then reads about 20 ps late (on
  R7's layout 1.120 against 1.100 ns, the sign-off reading; on R5 1.009
  against 0.991 ns). On C6, whose layout R7 builds again, this took one
  port (`scan_in[4]`, +0.105 ns by sign-off's reading) into the eco stage's
  repair and missed none (`runs/c6_candidate.rst` section 4), but the
  stage still does not time the fast corner as sign-off does.
- The `size_min` trial of the ecc guards fails only because its 16 x 8
  frames leave too little time for the DL_COUNT read and the CTRL write
  over the ring between the middle and the last row. It therefore rests on
  the ring's timing against the frame, and a faster ring or a slower
  `pix_clk` in the bench could let it pass without any change to the guard
  (`tests/cases/ecc_guard/run.sh`).
- The equivalence proof against release 1.3 ties `scan_en` to 0, cuts the
  SRAMs (their pins are compared, their contents are not) and starts
  renamed registers without reset at 0. A wrong stage enable of `spatial`
  whose effect needs three input rows to reach an output was not found
  within the 900 s time-out in a trial. The target fails on such an
  undecided proof but gives no counterexample (doc/verification.rst
  section 9).
- The stricter copy of the kit's antenna deck, which credits a diode only
  where it joins the gate's net on the layer being judged, was not run on
  the 2.0 layout. On release 1.3 it found one gate over the cumulative
  ratio of 200 (208.6, inside LB3 near its pin edge) and none over 220
  (`runs/r6_release.rst` section 7). The sign-off command's antenna check
  and the kit's deck pass on 2.0.
- The DRC density rules were not run at the block. Fill and density are
  left to the top (doc/integration.rst).
- The flow reads the kit's Liberty (revision 0.1.4, with pin capacitance
  ranges) and sign-off the flow platform's copy (revision 0.1.3). At
  125 MHz the flow's final report reads +0.084 ns of setup and
  +0.065 ns of fast hold where sign-off reads +0.221 and +0.117 ns
 . On R5 the same comparison put most of the difference in the data
  path of the worst path and the rest in the reference register and the
  capture clock (`runs/r5_release.rst` section 1).
- Mutant survivors 0, 5 and 90, and the reasons no legal input shows them,
  are listed in doc/verification.rst section 8.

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

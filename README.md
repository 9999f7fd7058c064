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

![Layout of kuban_isp, release run R9](runs/layout.png)

The mainline is release 2.2, commit c71d4a1, whose message begins with
"Release 2.2". Its function is that of release 2.1, except that a pixel
that follows a long last row now sets ROW_EXTRA, as specification section
3.1 requires. Release 2.2 is signed off on its release run R9, a clean
checkout of commit 759ba7c built into an empty folder. The sign-off
command passes both configurations whole (**SIGNOFF PASS**,
`signoff/kuban_isp_125.toml` and `signoff/kuban_isp.toml`, DRC and LVS
included), the release bars of both pass (`make release`), and every one of
the project's own checks passes on the one database, so `make signoff`
ends without an error.

Release 2.1 is commit 03ddb3a (run R8 on 21de33c) and stays buildable from
it. Release 2.0 is commit c21b6a7 (run R7 on a45ba7e), the first release
closed at 125 MHz, and stays buildable from it. Release 1.3 is commit
2559bf4 (run R6 on b47ed8a). It added the display polarity as an
engineering change on the routed database of release 1.2.2. The ECO's
patches, stage scripts and sign-off configuration are kept in
`eco/release_1.3/`, outside the build and CI, and run only from commit
2559bf4, so release 1.3 is built from its own commit. Release 1.2.2 is
commit cff71d2 (run R5 on f95c110) and stays buildable from it. The
earlier releases are 1.2.1 (commit 198028f, run R4 on ef98bd4), 1.2
(450b476, R3 on 40ff5f9), 1.1 (ac27f41, R2 on 2e76f46) and 1.0 (9f3b828,
R1 on 42d609a).
doc/release_notes.rst gives what each release changed and the commit from
which each is built.

## Targets and measured results

The figures of release 2.2 are those of its release run R9 on commit
759ba7c, which builds the layout of candidate C8 (`runs/c8_candidate.rst`)
again. Both grades are read on the one database. The figures of release
2.1 are those of R8 on commit 21de33c (`runs/r8_release.rst`), given for
the 125 MHz grade with the 100 MHz figure in brackets where it differs.
Each figure is read by the sign-off command unless the table names one of
the project's own checks or the flow. Slack is with 5% OCV, the 4% aging
derate at the slow corner (1.08 V, 125 C) and 0.3 ns setup or 0.05 ns hold
uncertainty in both grades. Where a figure does not depend on the clock,
the 100 MHz column says "the same".

| target | specification | 2.1, R8 | 2.2, 125 MHz | 2.2, 100 MHz | source | state |
|---|---|---|---|---|---|---|
| pix_clk, function mode | 8.0 ns (125 MHz) or 10 ns (100 MHz) at the slow corner | setup slack +0.277 ns (+2.277 ns), TNS 0, on the TT read | +0.247 ns, TNS 0, on the DL read | +2.176 ns, TNS 0 | sign-off | met |
| store stream ready class | every endpoint from `dma_wr_ready` at least +0.40 ns at 125 MHz on the flow's extracted wires | +1.211 ns (head) | +1.190 ns (write index), +1.398 (head), +1.461 (head valid), +1.790 (count), +1.338 ns (read index) | 1.0 ns more in each group, by the 1.0 ns longer port budget on a 2.0 ns longer period | path_classes | met |
| store FIFO structure | each of the 36 registers behind a select fed from `dma_wr_ready` through buffers only | 36 of 36 | 36 of 36 behind a `sg13g2_mux2`, one to three buffers to the port | the same | select_query | met |
| ROW_EXTRA after a long last row | each pixel after row H - 1 and before the next `sen_sof` sets ROW_EXTRA (specification section 3.1) | not set, the `ring` run fails (STATUS 0x0002 for 0x0006) | set, the `ring` run passes | the same | sign-off bench | met |
| scan shift mode | 50 ns | setup slack +3.491 ns (+5.491 ns) | +3.588 ns | +5.588 ns | sign-off | met |
| hold, every mode and corner | 0.05 ns uncertainty | +0.120 ns (fast corner) | +0.123 ns (fast corner) | +0.123 ns | sign-off | met |
| throughput | one output pixel per cycle in each row | 100% | 100% | 100% | sign-off bench | met |
| standard-cell power, sustained frames | at most 24.25 mW at 125 MHz and 19.4 mW at 100 MHz, slow corner (specification section 11) | 22.38 mW (17.96 mW) | 22.26 mW | 17.86 mW | sign-off goal | met |
| power, sustained frames | at most 31.37 mW at 125 MHz and 25.1 mW at 100 MHz | 29.52 mW (23.67 mW), 7.14 mW (5.71 mW) in the SRAMs | 29.40 mW, 7.14 mW of it in the SRAMs | 23.57 mW, 5.71 mW in the SRAMs | sign-off goal | met |
| idle power, standard cells | at most 15% of the sustained workload at the same pix_clk | 4.0% (4.3%) | 4.1% (0.914 of 22.41 mW) | 4.4% (0.786 of 17.98 mW) | idle_power | met |
| static IR drop | at most 2% per rail | VDD 0.069%, VSS 0.066% (0.055%, 0.053%) | VDD 0.063%, VSS 0.069%, fed at the TopMetal2 pins | VDD 0.051%, VSS 0.055% | sign-off | met |
| data transition | at most 1.0 ns | no pin over at any corner | no pin over at any corner | the same | sign-off | met |
| data transition, repair aim | 0.8 ns on the final wires (specification section 9) | no pin over, worst 0.580 ns at DL's A_DIN[6] within its own 0.595 ns | no pin over 0.8 ns or its own limit (flow report), worst 0.561 ns at LB1's A_DIN[30] within its own 0.595 ns | the same | flow report, sign-off | met |
| clock transition | at most 0.5 ns at every clock pin | 0.318 ns (slow), 9,526 pins | 0.322 ns (slow), 9,481 pins in each mode and corner | the same | check_clock_slew | met |
| clock pin slew, typical corner | 150 ps, through the 0.20 ns sink aim at the slow corner | 102.1 ps | 116.1 ps | 116.1 ps | sign-off | met |
| SRAM clock pin slew, slow corner | 0.20 ns sink aim (specification section 9) | 0.138 ns worst (LB5) | 0.104 ns worst (LB5) | the same | flow report | met |
| clock trunks | Metal4 and Metal5, double width, unit gates only | 8 unit gates on 4 trunk nets, 0.40 um, none of 106 bank and stage gates on a trunk net, and the failing trial finds a bank gate put on `clock_trunk_east` | the same | the same | check_trunk, check_trunk_fail | met |
| TopMetal2 spacing (TM2.bR) | 5 um beside lines over 5 um wide | no TopMetal2 line over 5 um | the same | the same | check_tm2_spacing | met |
| starting utilization | 45% | 45.01% | 45.01% | the same | check_size | met |
| SRAM read, least advance per macro | read data registers at least 1.20 (HIST), 1.00 (DL), 0.70 (TT) or 0.55 ns (others) behind their macro (specification section 9) | every macro above its least, the closest DL at 1.119 ns, TT at 0.860 ns and HIST at 1.440 ns | every macro above its least, the closest DL at 1.047 ns, TT at 0.903 ns and HIST at 1.453 ns | the same | flow report | met |
| SRAM inputs, most advance per macro | at most 1.10 (HIST) or 1.60 ns (others) ahead of the unit's registers | every macro below its most, HIST at 0.801 ns, LB2 at 1.477 ns | every macro below its most, HIST at 0.798 ns, LB2 at 1.462 ns | the same | flow report | met |
| spatial bank skew | within the 0.12 ns balance step on extracted wires | -0.051 ns | -0.055 ns | the same | flow report | met |
| cells as placed | about 39,000 (specification section 10.5) | 38,895 | 38,876 (band 38,220 to 39,780) | the same | check_size | met |
| die outline | at most 3,703,000 um2 | 3,648,922 um2 (2,326.08 x 1,568.70 um) | 3,648,922 um2 (2,326.08 x 1,568.70 um) | the same | sign-off goal | met |
| SRAMs | ten | ten | ten | ten | sign-off | met |
| DRC, LVS | clean, no waiver | pass, pass (density rules not run) | pass, pass (density rules not run) | pass, pass | sign-off | met |
| antennas | none | none by the sign-off command; the stricter deck finds 205.9 and 200.7 and none over 220 | none by the sign-off command; the stricter deck finds two gates inside SRAMs at 217.9 and 201.5 and none over 220 | the same | sign-off, strict deck | met |
| netlist against synthesis | proved | `equiv` passes | `equiv` passes | `equiv` passes | sign-off | met |
| netlist against RTL | proved | `rtl` passes, all compare points proved | the same | the same | sign-off | met |
| each changed unit against the previous base | proved at its outputs | temporal against release 2.0, with the top's wiring and the other changed units of 2.0 | sensor_if (30 s) against release 2.1 at every output but `evt_row_extra`, with the top's wiring and the six other units | the same | equiv_release | met, with one output left out |
| equivalence, failing trials | a wrong change is found | entry gate, count select and spatial gate trials fail | the same and the LINE_LONG trial of sensor_if fail | the same | equiv_release_fail | met |
| ecc guards, failing trial | each guard of the ecc run fails on its wrong case, by the case and not by the ring's speed | `cut` and `frame_err` fail on their own guard alone | the same | the same | ecc_guard_fail | met |
| clock-domain crossings | listed schemes | pass | pass | pass | sign-off | met |
| gate-level runs on each netlist | pass | 24 of 24 | 24 of 24 | 24 of 24 | sign-off | met |
| scan shift through every chain | every chain shifts | 8 chains, 5,952 registers | 8 chains, 5,953 registers | the same | scan_shift | met |
| four-state reset | no control output unknown after reset | pass, 402 checks | pass, 402 checks | the same | reset_x | met |
| RTL coverage | 90% of lines and branches | 99.3%, 98.8% | 99.5%, 99.0% | 99.5%, 99.0% | sign-off | met |
| mutants | 26 of 30, 14 of 20 | 93%, 95% | 93%, 95% | 93%, 95% | sign-off | met |

The bench runs `pix_clk` at 10 ns in both configurations, and the power
figures of the 125 MHz grade come from the workload run at 8.0 ns. The
store stream ready class is the flow's reading (`make classes
STAGE=final`), because the sign-off command reports only each mode and
corner's worst path. The rows that release 1.3 added for its ECO are in
the README of its commit 2559bf4.

## What is open

Nothing that the specification or the sign-off command asks for is open on
R9. These weaknesses and checks not run remain:

- At 125 MHz the worst setup path by sign-off is the DL read
  (+0.247 ns), and the flow's worst classes on the extracted wires are the
  DL read (+0.231 ns) and the spatial weight select into `product_mid`
  (+0.233 ns). Both move by some hundredths of a nanosecond between
  builds (`runs/c8_candidate.rst` section 4).
- The flow's stages, the eco stage's hold repair among them, time the
  fast corner with the slow corner's aging derate, because
  `constraints/grade.sdc` applies it unless a session names its corner
  role. The fast mean `pix_clk` arrival then reads about 20 ps late (on
  R7's layout 1.120 against 1.100 ns). On C6 this took one port into the
  eco stage's repair and missed none (`runs/c6_candidate.rst` section 4),
  but the stage still does not time the fast corner as sign-off does.
- Hold repair is kept off the `dma_wr_ready` buffer tree, so the port's
  thin hold at the fast corner is repaired only behind each register's
  mux. On C8 one of the 36 registers (`store_count[4]`) holds a delay cell
  there.
- The equivalence proof against release 2.1 ties `scan_en` to 0, cuts the
  SRAMs (their pins are compared, their contents are not) and starts
  renamed registers without reset at 0. For `sensor_if` it leaves
  `evt_row_extra` out and assumes that RUN changes only at an edge after
  which `run_toggle` is 1, which the proof of the top does not show,
  because it cuts `regs` and `sensor_if`. The new ROW_EXTRA events are
  checked by the `ring` run alone. A wrong stage enable of `spatial` whose
  effect needs three input rows to reach an output was not found within
  the 900 s time-out in a trial. The target fails on such an undecided
  proof but gives no counterexample (doc/verification.rst section 9).
- The stricter copy of the kit's antenna deck finds two gates of the 2.2
  GDS over the cumulative ratio of 200, both inside SRAMs: 217.9 in LB3
  (nearest input pin A_MEN) and 201.5 in LB1 (nearest input pin
  A_DIN[22]), none over 220 (`runs/r9_release.rst` section 6). Their nets
  were found by the nearest pin, not by extraction.
- The DRC density rules were not run at the block. Fill and density are
  left to the top (doc/integration.rst).
- On C8's extracted tree the histogram bank registers lie 0.170 ns before
  the rest of their unit, outside the 0.12 ns balance step that only the
  spatial bank is held to.
- The flow reads the kit's Liberty (revision 0.1.4, with pin capacitance
  ranges) and sign-off the flow platform's copy (revision 0.1.3). At
  125 MHz the flow's final report reads +0.231 ns of setup and
  +0.075 ns of fast hold where sign-off reads +0.247 and +0.123 ns. On R5
  the same comparison put most of the difference in the data path of the
  worst path and the rest in the reference register and the capture clock
  (`runs/r5_release.rst` section 1).
- Mutant survivors 0, 5 and 90 (numbered 0, 4 and 90 in R9's draw), and
  the reasons no legal input shows them, are listed in doc/verification.rst
  section 8.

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
hand-off files for chip integration. `make classes STAGE=final` gives the
worst setup path of each timing class on a stage's database, and
`make select-query STAGE=final` lists the store FIFO registers behind the
`dma_wr_ready` select.

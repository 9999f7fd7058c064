# ---------------------------------------------------------------------------
# Makefile    KUBAN-ISP implementation flow
# ---------------------------------------------------------------------------

include flow/flow.mk

RTL      := $(shell jq -r '.files[]' $(DESIGN_JSON))
SDC      := constraints/func.sdc
SDC_ALL  := $(wildcard constraints/*.sdc)
OPENROAD := openroad -no_init -no_splash -exit -threads $(THREADS)
TIME      = /usr/bin/time -f '%e s' -o $(@D)/runtime.txt

# ---------------------------------------------------------------------------
# Settings by stage
# ---------------------------------------------------------------------------

KIT_SETTINGS       = SPEED_GRADE PDK_ROOT FLOW_HOME TECH_LEF STDCELL_LEF SLOW_LIB SRAM_DIR SRAM_CORNER RC_TCL
CORNER_SETTINGS    = FAST_LIB SRAM_FAST_CORNER
SYNTH_SETTINGS     = ABC_SCRIPT ABC_DRIVER ABC_LOAD DONT_USE MAP_APART TIE_HI TIE_LO
FLOORPLAN_SETTINGS = TIE_HI TIE_LO TIE_FANOUT TIE_MACRO_FANOUT CORE_UTILIZATION CORE_ASPECT \
                     CORE_MARGIN_X CORE_MARGIN_Y SITE MACRO_CHANNEL MACRO_HALO MACRO_PIN_HALO \
                     PIN_PITCH PIN_LAYER_NS PIN_LAYER_EW PIN_LAYER_CLOCK ROUTING_LAYERS
SCAN_SETTINGS      = SCAN_CHAINS
STITCH_SETTINGS    = SCAN_CHAINS SCAN_HOP_LENGTH SCAN_HOP_BUFFER
PDN_SETTINGS       = RING_WIDTH RING_SPACING RING_OFFSET RAIL_WIDTH STRAP_WIDTH STRAP_PITCH \
                     STRAP_OFFSET SRAM_STRAP_WIDTH SRAM_STRAP_PITCH SRAM_STRAP_OFFSET
PLACE_SETTINGS     = PLACE_DENSITY TIMING_DRIVEN LAYER_ADJUST MACRO_PIN_HALO
CTS_SETTINGS       = CLOCK_GATE CLOCK_LAYERS TRUNK_LAYERS TRUNK_ROOT_BUFFER TRUNK_BUFFER TRUNK_PADDING \
                     STRAP_CLEARANCE SRAM_CLOCK_BUFFER SRAM_CLOCK_REACH DELAY_BUFFER CTS_BUFFERS \
                     CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE ADVANCE_MIN ADVANCE_MAX \
                     SRAM_ADVANCE CAPTURE_BRANCH BANK_SKEW_WINDOW BALANCE_STEP BALANCE_OFFSET SINK_SLEW_MAX HOLD_MARGIN HOLD_FREE_INPUTS ANTENNA_DIODE CLOCK_TRIM_SLEW \
                     CLOCK_TRIM_LEVELS
ROUTE_SETTINGS     = ROUTING_LAYERS CLOCK_LAYERS LAYER_ADJUST ROUTE_HOLD_MARGIN HOLD_FREE_INPUTS ANTENNA_DIODE \
                     DROUTE_END_ITER
ECO_SETTINGS       = ROUTING_LAYERS CLOCK_LAYERS LAYER_ADJUST RCX_RULES RC_SLOW RC_FAST HOLD_FREE_INPUTS \
                     ECO_SLEW_MARGIN ECO_AIM_GUARD ECO_HOLD_MARGIN ECO_HOLD_CELL ECO_HOLD_SETUP_GUARD ECO_LOAD_BUFFER \
                     ECO_MARGIN_BUFFER ANTENNA_DIODE \
                     DROUTE_END_ITER
FINISH_SETTINGS    = FILL_CELLS RCX_RULES RC_SLOW RC_FAST CLOCK_GATE ADVANCE_MIN ADVANCE_MAX SRAM_ADVANCE

export DESIGN_JSON BUILD THREADS SDC SPEED_GRADE
export $(KIT_SETTINGS) $(SYNTH_SETTINGS) $(FLOORPLAN_SETTINGS) $(SCAN_SETTINGS) $(STITCH_SETTINGS)
export $(PDN_SETTINGS) $(PLACE_SETTINGS) $(CORNER_SETTINGS) $(CTS_SETTINGS) $(ROUTE_SETTINGS)
export $(ECO_SETTINGS) $(FINISH_SETTINGS)

# A stage reruns when the content of its inputs changes. Each stamp holds
# the checksums of the input files and the values of the stage's settings,
# and is rewritten only when they differ, so its date moves only then.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(foreach name,$(1),echo '$(name)=$($(name))';) } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

.PHONY: all synth floorplan scan pdn global_place stitch place cts global_route detail_route \
        finish gds views eco ci-place ci clean-flow FORCE
all: gds

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth: $(BUILD)/synth/$(DESIGN).v

$(BUILD)/synth/inputs.sha: $(DESIGN_JSON) $(RTL) flow/synth.tcl FORCE
	$(call stamp,$(KIT_SETTINGS) $(SYNTH_SETTINGS))

$(BUILD)/synth/$(DESIGN).v: $(BUILD)/synth/inputs.sha
	$(TIME) yosys -q -l $(@D)/synth.log -c flow/synth.tcl

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

floorplan: $(BUILD)/floorplan/$(DESIGN).odb

$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/$(DESIGN).v $(SDC_ALL) flow/open.tcl \
                               flow/floorplan.tcl FORCE
	$(call stamp,$(KIT_SETTINGS) $(FLOORPLAN_SETTINGS))

$(BUILD)/floorplan/$(DESIGN).odb: $(BUILD)/floorplan/inputs.sha
	$(TIME) $(OPENROAD) -log $(@D)/floorplan.log flow/floorplan.tcl

# ---------------------------------------------------------------------------
# Scan replacement
# ---------------------------------------------------------------------------

scan: $(BUILD)/scan/$(DESIGN).odb

$(BUILD)/scan/inputs.sha: $(BUILD)/floorplan/$(DESIGN).odb $(SDC_ALL) flow/open.tcl \
                          flow/scan.tcl FORCE
	$(call stamp,$(KIT_SETTINGS) $(SCAN_SETTINGS))

$(BUILD)/scan/$(DESIGN).odb: $(BUILD)/scan/inputs.sha
	$(TIME) $(OPENROAD) -log $(@D)/scan.log flow/scan.tcl

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

pdn: $(BUILD)/pdn/$(DESIGN).odb

$(BUILD)/pdn/inputs.sha: $(BUILD)/scan/$(DESIGN).odb $(SDC_ALL) flow/open.tcl flow/pdn.tcl FORCE
	$(call stamp,$(KIT_SETTINGS) $(PDN_SETTINGS))

$(BUILD)/pdn/$(DESIGN).odb: $(BUILD)/pdn/inputs.sha
	$(TIME) $(OPENROAD) -log $(@D)/pdn.log flow/pdn.tcl

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

global_place: $(BUILD)/global_place/$(DESIGN).odb

$(BUILD)/global_place/inputs.sha: $(BUILD)/pdn/$(DESIGN).odb $(SDC_ALL) flow/open.tcl \
                                  flow/global_place.tcl FORCE
	$(call stamp,$(KIT_SETTINGS) $(PLACE_SETTINGS))

$(BUILD)/global_place/$(DESIGN).odb: $(BUILD)/global_place/inputs.sha
	$(TIME) $(OPENROAD) -log $(@D)/global_place.log flow/global_place.tcl

stitch: $(BUILD)/stitch/$(DESIGN).odb

$(BUILD)/stitch/inputs.sha: $(BUILD)/global_place/$(DESIGN).odb $(SDC_ALL) flow/open.tcl \
                            flow/stitch.tcl FORCE
	$(call stamp,$(KIT_SETTINGS) $(STITCH_SETTINGS))

$(BUILD)/stitch/$(DESIGN).odb: $(BUILD)/stitch/inputs.sha
	$(TIME) $(OPENROAD) -log $(@D)/stitch.log flow/stitch.tcl

place: $(BUILD)/detail_place/$(DESIGN).odb

$(BUILD)/detail_place/inputs.sha: $(BUILD)/stitch/$(DESIGN).odb $(SDC_ALL) flow/open.tcl \
                                  flow/detail_place.tcl FORCE
	$(call stamp,$(KIT_SETTINGS) $(PLACE_SETTINGS))

$(BUILD)/detail_place/$(DESIGN).odb: $(BUILD)/detail_place/inputs.sha
	$(TIME) $(OPENROAD) -log $(@D)/detail_place.log flow/detail_place.tcl

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

cts: $(BUILD)/cts/$(DESIGN).odb

$(BUILD)/cts/inputs.sha: $(BUILD)/detail_place/$(DESIGN).odb $(SDC_ALL) flow/corners.tcl \
                         flow/clock_tree.tcl flow/cts.tcl flow/clock_trim.tcl flow/cts_shift.tcl FORCE
	$(call stamp,$(KIT_SETTINGS) $(CORNER_SETTINGS) $(CTS_SETTINGS))

# Function mode builds the tree and repairs, then shift mode repairs hold
$(BUILD)/cts/$(DESIGN).odb: $(BUILD)/cts/inputs.sha
	$(TIME) $(OPENROAD) -log $(@D)/cts.log flow/cts.tcl
	SDC=constraints/shift.sdc $(OPENROAD) -log $(@D)/cts_shift.log flow/cts_shift.tcl

# ---------------------------------------------------------------------------
# Routing
# ---------------------------------------------------------------------------

global_route: $(BUILD)/global_route/$(DESIGN).odb

$(BUILD)/global_route/inputs.sha: $(BUILD)/cts/$(DESIGN).odb $(SDC_ALL) flow/corners.tcl \
                                  flow/global_route.tcl FORCE
	$(call stamp,$(KIT_SETTINGS) $(CORNER_SETTINGS) $(ROUTE_SETTINGS))

$(BUILD)/global_route/$(DESIGN).odb: $(BUILD)/global_route/inputs.sha
	$(TIME) $(OPENROAD) -log $(@D)/global_route.log flow/global_route.tcl

detail_route: $(BUILD)/detail_route/$(DESIGN).odb

$(BUILD)/detail_route/inputs.sha: $(BUILD)/global_route/$(DESIGN).odb $(SDC_ALL) flow/corners.tcl \
                                  flow/detail_route.tcl FORCE
	$(call stamp,$(KIT_SETTINGS) $(CORNER_SETTINGS) $(ROUTE_SETTINGS))

$(BUILD)/detail_route/$(DESIGN).odb: $(BUILD)/detail_route/inputs.sha
	$(TIME) $(OPENROAD) -log $(@D)/detail_route.log flow/detail_route.tcl

# ---------------------------------------------------------------------------
# ECO
# ---------------------------------------------------------------------------

# Slew and hold repair on the routed wires, extracted at the sign-off
# corners, with only the changed nets routed again
eco: $(BUILD)/eco/$(DESIGN).odb

$(BUILD)/eco/inputs.sha: $(BUILD)/detail_route/$(DESIGN).odb $(SDC_ALL) flow/corners.tcl \
                         flow/extract.tcl flow/spef_scale.tcl flow/eco.tcl FORCE
	$(call stamp,$(KIT_SETTINGS) $(CORNER_SETTINGS) $(ECO_SETTINGS))

$(BUILD)/eco/$(DESIGN).odb: $(BUILD)/eco/inputs.sha
	EXTRACT_ODB=$(BUILD)/detail_route/$(DESIGN).odb EXTRACT_PREFIX=$(@D)/routed \
	  $(OPENROAD) -log $(@D)/extract.log flow/extract.tcl
	$(TIME) $(OPENROAD) -log $(@D)/eco.log flow/eco.tcl

# ---------------------------------------------------------------------------
# Finishing
# ---------------------------------------------------------------------------

finish: $(BUILD)/final/$(DESIGN).odb

$(BUILD)/final/inputs.sha: $(BUILD)/eco/$(DESIGN).odb $(SDC_ALL) flow/corners.tcl \
                           flow/clock_tree.tcl flow/finish.tcl flow/extract.tcl flow/spef_scale.tcl \
                           flow/report.tcl FORCE
	$(call stamp,$(KIT_SETTINGS) $(CORNER_SETTINGS) $(FINISH_SETTINGS))

$(BUILD)/final/$(DESIGN).odb: $(BUILD)/final/inputs.sha
	$(TIME) $(OPENROAD) -log $(@D)/finish.log flow/finish.tcl
	EXTRACT_ODB=$@ EXTRACT_PREFIX=$(@D)/$(DESIGN) $(OPENROAD) -log $(@D)/extract.log flow/extract.tcl
	$(OPENROAD) -log $(@D)/report.log flow/report.tcl

gds: $(BUILD)/final/$(DESIGN).gds

$(BUILD)/final/$(DESIGN).gds: $(BUILD)/final/$(DESIGN).odb flow/stream.py flow/picture.py \
                             flow/congestion.tcl flow/congestion_image.tcl
	DESIGN=$(DESIGN) MACROS="$(shell jq -r '.macros[]' $(DESIGN_JSON))" DEF=$(BUILD)/final/$(DESIGN).def \
	  GDS=$@ klayout -zz -r flow/stream.py > $(@D)/stream.log 2>&1 || { tail $(@D)/stream.log; false; }
	GDS=$@ PNG=$(@D)/layout.png klayout -zz -r flow/picture.py
	QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(BUILD)/global_route/congestion.log flow/congestion.tcl

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

include flow/views.mk

# ---------------------------------------------------------------------------
# CI
# ---------------------------------------------------------------------------

# The flow through global placement and stitching, with every mode's
# constraints read against that database and the floorplan held to its plan
ci-place: $(BUILD)/stitch/$(DESIGN).odb
	@mkdir -p $(BUILD)/ci
	SDC=constraints/func.sdc STAGE=stitch $(OPENROAD) -log $(BUILD)/ci/func.log flow/check_place.tcl
	SDC=constraints/shift.sdc STAGE=stitch $(OPENROAD) -log $(BUILD)/ci/shift.log flow/check_place.tcl
	ODB=$< $(OPENROAD) -log $(BUILD)/ci/floorplan.log scripts/check_floorplan.tcl

# Every landing: the function checks, the placement checks and the early
# sign-off of both grades on the stitched database
ci: ci-place
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j 8 \
	  --out $(BUILD)/signoff/ci-function
	signoff run signoff/$(DESIGN)_125.toml --early $(BUILD)/stitch/$(DESIGN).odb \
	  --out $(BUILD)/signoff/ci-early-125
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/stitch/$(DESIGN).odb \
	  --out $(BUILD)/signoff/ci-early

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

# The whole sign-off run of both grades and the project's own checks on
# the one layout. The slew and idle-power checks read the flow's parasitics,
# which are extracted and scaled to the corners as sign-off does.
SIGNOFF_OUT     := $(BUILD)/signoff/full
SIGNOFF_OUT_125 := $(BUILD)/signoff/full_125
FINAL_SPEF      := $(BUILD)/final/$(DESIGN)

.PHONY: signoff signoff-run signoff-run-125 release release-100 release-125 handoff own-checks \
        check-trunk check-trunk-fail check-slew check-tm2 check-size idle-power scan-shift reset-x
signoff:
	$(MAKE) gds views-files
	$(MAKE) -k -j 3 -O signoff-run-125 signoff-run own-checks

signoff-run-125:
	signoff run signoff/$(DESIGN)_125.toml -j 8 --out $(SIGNOFF_OUT_125)

signoff-run:
	signoff run signoff/$(DESIGN).toml -j 8 --out $(SIGNOFF_OUT)

# The release bars of both grades, after make signoff and make views
release:
	$(MAKE) -k -j 2 -O release-125 release-100

release-125:
	signoff run signoff/$(DESIGN)_125.toml --release -j 8 --out $(BUILD)/signoff/release_125

release-100:
	signoff run signoff/$(DESIGN).toml --release -j 8 --out $(BUILD)/signoff/release

# The sign-off reports of both grades and the own checks' outputs beside
# the views
HANDOFF_REPORTS := $(BUILD)/views/reports

handoff:
	@mkdir -p $(HANDOFF_REPORTS)
	cp $(SIGNOFF_OUT_125)/report.json $(HANDOFF_REPORTS)/signoff_report_125.json
	cp $(BUILD)/signoff/release_125/report.json $(HANDOFF_REPORTS)/release_report_125.json
	cp $(SIGNOFF_OUT)/report.json $(HANDOFF_REPORTS)/signoff_report_100.json
	cp $(BUILD)/signoff/release/report.json $(HANDOFF_REPORTS)/release_report_100.json
	cp $(BUILD)/checks/*.log $(BUILD)/final/report.txt $(HANDOFF_REPORTS)/
	cd $(HANDOFF_REPORTS) && { echo "# sha256 of the reports beside the views of $(DESIGN), written by make handoff"; \
	  sha256sum $$(ls | grep -v MANIFEST); } > MANIFEST.sha256
	@cat $(HANDOFF_REPORTS)/MANIFEST.sha256

own-checks: check-trunk check-slew check-tm2 check-size idle-power ecc-guard-fail scan-shift reset-x \
            check-trunk-fail equiv-release equiv-release-fail

check-trunk:
	@mkdir -p $(BUILD)/checks
	ODB=$(BUILD)/final/$(DESIGN).odb $(OPENROAD) -log $(BUILD)/checks/trunk.log scripts/check_trunk.tcl

# The trunk check must fail on a copy of the layout with one bank gate
# moved onto the trunk, and pass on the layout itself
TRUNK_ODB ?= $(BUILD)/final/$(DESIGN).odb

check-trunk-fail:
	@mkdir -p $(BUILD)/checks
	ODB=$(TRUNK_ODB) BAD_ODB=$(BUILD)/checks/bank_on_trunk.odb \
	  $(OPENROAD) -log $(BUILD)/checks/bank_on_trunk.log tests/cases/trunk/bank_on_trunk.tcl
	ODB=$(TRUNK_ODB) $(OPENROAD) -log $(BUILD)/checks/trunk_proper.log scripts/check_trunk.tcl
	! ODB=$(BUILD)/checks/bank_on_trunk.odb $(OPENROAD) -log $(BUILD)/checks/trunk_bank.log \
	  scripts/check_trunk.tcl
	grep '^bank gate .* is on trunk net' $(BUILD)/checks/trunk_bank.log

check-slew:
	@mkdir -p $(BUILD)/checks
	ODB=$(BUILD)/final/$(DESIGN).odb SPEF_SLOW=$(FINAL_SPEF)_slow.spef \
	  SPEF_FAST=$(FINAL_SPEF)_fast.spef SPEF_TYP=$(FINAL_SPEF)_typ.spef \
	  $(OPENROAD) -log $(BUILD)/checks/clock_slew.log scripts/check_clock_slew.tcl

check-tm2:
	@mkdir -p $(BUILD)/checks
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $(BUILD)/final/$(DESIGN).gds > $(BUILD)/checks/tm2.log 2>&1; \
	  status=$$?; cat $(BUILD)/checks/tm2.log; exit $$status

check-size:
	@mkdir -p $(BUILD)/checks
	ODB=$(BUILD)/final/$(DESIGN).odb NETLIST=$(BUILD)/synth/$(DESIGN).v \
	  $(OPENROAD) -log $(BUILD)/checks/size.log scripts/check_size.tcl

# Idle against sustained standard-cell power at the pix_clk of each grade,
# in the bench and in the constraints
idle-power:
	@mkdir -p $(BUILD)/checks
	ODB=$(BUILD)/final/$(DESIGN).odb SPEF=$(FINAL_SPEF)_slow.spef SDC=constraints/func.sdc \
	  NETLIST=$(BUILD)/final/$(DESIGN).v WORK=$(BUILD)/checks/idle_power \
	  $(OPENROAD) -log $(BUILD)/checks/idle_power.log scripts/idle_power.tcl

# The ecc run must fail on a frame cut in its middle row and on one cut
# before it, where only its guards can see that, and pass on its own case
ECC_GUARD_OUT := $(BUILD)/checks/ecc_guard

.PHONY: ecc-guard-fail
ecc-guard-fail:
	@mkdir -p $(BUILD)/checks
	tests/cases/ecc_guard/run.sh $(ECC_GUARD_OUT) > $(BUILD)/checks/ecc_guard.log 2>&1; \
	  status=$$?; cat $(BUILD)/checks/ecc_guard.log; exit $$status

scan-shift:
	@mkdir -p $(BUILD)/checks
	scripts/scan_shift/run.sh $(BUILD)/final/$(DESIGN).v $(BUILD)/checks/scan_shift \
	  > $(BUILD)/checks/scan_shift.log 2>&1; status=$$?; cat $(BUILD)/checks/scan_shift.log; exit $$status

reset-x:
	@mkdir -p $(BUILD)/checks
	scripts/reset_x.sh $(BUILD)/synth/$(DESIGN).v $(BUILD)/checks/reset_x \
	  > $(BUILD)/checks/reset_x.log 2>&1; status=$$?; cat $(BUILD)/checks/reset_x.log; exit $$status

# Every unit in formal/release_units.txt proved against its release 2.1
# RTL, and the proof seen to fail on a unit with a wrong change applied
EQUIV_OUT           := $(BUILD)/checks/equiv_release
EQUIV_TRIAL         := tests/cases/equiv/temporal_entry_gate_open.patch
EQUIV_TRIAL_SELECT  := tests/cases/equiv/temporal_count_wrong_select.patch
EQUIV_TRIAL_SPATIAL := tests/cases/equiv/spatial_weight_gate_open.patch
EQUIV_TRIAL_SENSOR  := tests/cases/equiv/sensor_if_line_long_per_pixel.patch

.PHONY: equiv-release equiv-release-fail
equiv-release:
	@mkdir -p $(BUILD)/checks
	formal/equiv_release.sh $(EQUIV_OUT) > $(BUILD)/checks/equiv_release.log 2>&1; \
	  status=$$?; cat $(BUILD)/checks/equiv_release.log; exit $$status

equiv-release-fail:
	@mkdir -p $(BUILD)/checks
	{ formal/equiv_release.sh $(EQUIV_OUT)/trial temporal $(EQUIV_TRIAL) && \
	  formal/equiv_release.sh $(EQUIV_OUT)/trial_select temporal $(EQUIV_TRIAL_SELECT) && \
	  formal/equiv_release.sh $(EQUIV_OUT)/trial_spatial spatial $(EQUIV_TRIAL_SPATIAL) && \
	  formal/equiv_release.sh $(EQUIV_OUT)/trial_sensor sensor_if $(EQUIV_TRIAL_SENSOR); } \
	  > $(BUILD)/checks/equiv_release_fail.log 2>&1; \
	  status=$$?; cat $(BUILD)/checks/equiv_release_fail.log; exit $$status

# Worst setup path of each timing class on the database of STAGE
.PHONY: classes
classes:
	STAGE=$(STAGE) $(OPENROAD) -log $(BUILD)/$(STAGE)/classes.log flow/path_classes.tcl

# Store FIFO registers behind the ready select on the database of STAGE
.PHONY: select-query
select-query:
	STAGE=$(STAGE) $(OPENROAD) -log $(BUILD)/$(STAGE)/select_query.log flow/select_query.tcl

clean-flow:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/scan $(BUILD)/pdn \
	       $(BUILD)/global_place $(BUILD)/stitch $(BUILD)/detail_place $(BUILD)/cts \
	       $(BUILD)/global_route $(BUILD)/detail_route $(BUILD)/eco $(BUILD)/final $(BUILD)/ci

# ---------------------------------------------------------------------------
# polarity.mk    Display polarity ECO on the frozen release
# ---------------------------------------------------------------------------

# The frozen release 1.2.2, named by its release commit. Its RTL, bench,
# cases, model, constraints, flow and sign-off configuration must match
# that commit in the work tree. New files may stand beside them.
FROZEN_COMMIT ?= cff71d2
FROZEN_FILES  := $(DESIGN_JSON) rtl tb tests/cases model constraints flow scripts signoff/$(DESIGN).toml

POLARITY         := $(abspath $(BUILD))/polarity
POLARITY_SRC     := $(POLARITY)/src
POLARITY_PATCHES := eco/polarity_rtl.patch $(wildcard eco/polarity_test.patch)

.PHONY: polarity-frozen polarity-frozen-fail polarity-src polarity-synth

# ---------------------------------------------------------------------------
# Frozen files
# ---------------------------------------------------------------------------

polarity-frozen:
	@git rev-parse --verify --quiet $(FROZEN_COMMIT)^{commit} > /dev/null || \
	  { echo "polarity-frozen: no commit $(FROZEN_COMMIT)"; false; }
	@git diff --quiet --diff-filter=CDMRT $(FROZEN_COMMIT) -- $(FROZEN_FILES) || \
	  { echo "polarity-frozen: frozen files differ from $(FROZEN_COMMIT):"; \
	    git diff --stat --diff-filter=CDMRT $(FROZEN_COMMIT) -- $(FROZEN_FILES); false; }
	@echo "polarity-frozen: $(FROZEN_FILES) match $(FROZEN_COMMIT)"

# Release 1.2.1 differs in its flow and bench, so the check must stop there
polarity-frozen-fail:
	! $(MAKE) --no-print-directory polarity-frozen FROZEN_COMMIT=198028f

# ---------------------------------------------------------------------------
# Patching and synthesis
# ---------------------------------------------------------------------------

# The frozen files are copied and patched afresh whenever one of them or a
# patch changes. A patch must apply without fuzz, or the copy is removed.
# The copy holds what the function checks of sign-off read, so that they run
# with the copy as the project root. Its build folder links the ECO's
# synthesis and final files, so that sign-off reads them at the frozen
# configuration's paths and its report names them as inputs.
POLARITY_INPUTS := $(DESIGN_JSON) $(RTL) $(POLARITY_PATCHES) signoff/$(DESIGN).limits.toml \
                   signoff/$(DESIGN).toml signoff/$(DESIGN)_polarity.toml runs/signoff.csv \
                   $(shell git ls-files tb tests/cases model doc flow constraints)

polarity-src: $(POLARITY_SRC)/files.sha

$(POLARITY)/src.sha: $(POLARITY_INPUTS) FORCE | polarity-frozen
	$(call stamp)

$(POLARITY_SRC)/files.sha: $(POLARITY)/src.sha
	rm -rf $(POLARITY_SRC)
	mkdir -p $(POLARITY_SRC)/tests
	cp -r rtl tb model doc flow constraints $(DESIGN_JSON) $(POLARITY_SRC)/
	cp -r tests/cases $(POLARITY_SRC)/tests/
	mkdir -p $(POLARITY_SRC)/signoff
	cp signoff/$(DESIGN).limits.toml signoff/$(DESIGN).toml signoff/$(DESIGN)_polarity.toml $(POLARITY_SRC)/signoff/
	mkdir -p $(POLARITY_SRC)/runs
	cp runs/signoff.csv $(POLARITY_SRC)/runs/
	for patch in $(POLARITY_PATCHES); do \
	  patch -d $(POLARITY_SRC) -p1 -F0 --batch --no-backup-if-mismatch --reject-file=- < $$patch || \
	    { echo "$$patch does not apply to the frozen files"; rm -rf $(POLARITY_SRC); exit 1; }; \
	done
	mkdir -p $(POLARITY_SRC)/build/$(DESIGN)
	ln -s $(POLARITY)/synth $(POLARITY)/final $(POLARITY_SRC)/build/$(DESIGN)/
	cd $(POLARITY_SRC) && sha256sum $(notdir $(DESIGN_JSON)) $(RTL) > $(POLARITY)/rtl.sha.new
	cmp -s $(POLARITY)/rtl.sha.new $(POLARITY)/rtl.sha && rm $(POLARITY)/rtl.sha.new || \
	  mv $(POLARITY)/rtl.sha.new $(POLARITY)/rtl.sha
	cd $(POLARITY_SRC) && find . -type f | sort | xargs sha256sum > $@

# The frozen synthesis script reads the patched copy from its own folder.
# It reruns only when the patched RTL changes, not for a test change.
polarity-synth: $(POLARITY)/synth/$(DESIGN).v

$(POLARITY)/rtl.sha: $(POLARITY_SRC)/files.sha

$(POLARITY)/synth/inputs.sha: $(POLARITY)/rtl.sha flow/synth.tcl FORCE
	$(call stamp,$(KIT_SETTINGS) $(SYNTH_SETTINGS))

$(POLARITY)/synth/$(DESIGN).v: $(POLARITY)/synth/inputs.sha
	cd $(POLARITY_SRC) && BUILD=$(POLARITY) DESIGN_JSON=$(notdir $(DESIGN_JSON)) \
	  /usr/bin/time -f '%e s' -o $(@D)/runtime.txt \
	  yosys -q -l $(@D)/synth.log -c $(CURDIR)/flow/synth.tcl

# ---------------------------------------------------------------------------
# Function checks on the patched copy
# ---------------------------------------------------------------------------

POLARITY_SIGNOFF := $(POLARITY)/signoff

.PHONY: polarity-function
polarity-function: $(POLARITY_SRC)/files.sha $(POLARITY)/synth/$(DESIGN).v
	cd $(POLARITY_SRC) && signoff run $(CURDIR)/signoff/$(DESIGN)_polarity.toml \
	  --only design,bench,coverage,mutants -j 2 -D synth=$(POLARITY)/synth/$(DESIGN).v \
	  --out $(POLARITY_SIGNOFF)/function

# ---------------------------------------------------------------------------
# ECO stage
# ---------------------------------------------------------------------------

# The stage starts from the frozen design's finished database, the one
# that sign-off judged, with its extracted parasitics. A trial can point
# these at a copy of another build.
POLARITY_START        ?= $(BUILD)/final/$(DESIGN).odb
POLARITY_START_SPEF   ?= $(BUILD)/final/$(DESIGN)
POLARITY_START_SYNTH  ?= $(BUILD)/synth/$(DESIGN).v
POLARITY_NETLIST      ?= $(POLARITY)/synth/$(DESIGN).v
POLARITY_PATCH        ?= eco/polarity_rtl.patch

POLARITY_MAX_FANOUT     = 8
POLARITY_FILL_CLEARANCE = 10
POLARITY_LEAF_TRIES     = 6
POLARITY_LEAF_REACH     = 80
POLARITY_FILL_PREFIX    = POLARITY_FILL_

POLARITY_SETTINGS = POLARITY_START POLARITY_START_SPEF POLARITY_START_SYNTH POLARITY_NETLIST \
                    POLARITY_PATCH POLARITY_MAX_FANOUT POLARITY_FILL_CLEARANCE POLARITY_LEAF_TRIES POLARITY_LEAF_REACH \
                    POLARITY_FILL_PREFIX
export $(POLARITY_SETTINGS)
export POLARITY_WORK = $(POLARITY)/work

POLARITY_STAGE_SCRIPTS := flow/corners.tcl flow/clock_tree.tcl flow/polarity_edit.tcl
POLARITY_STAGE_SDC     := $(SDC_ALL)
POLARITY_TIME           = /usr/bin/time -f '%e s' -o $(@D)/runtime.txt

.PHONY: polarity-eco polarity-gds polarity-report

polarity-eco: $(POLARITY)/final/$(DESIGN).odb
polarity-gds: $(POLARITY)/final/$(DESIGN).gds
polarity-report: $(POLARITY)/report/func.txt $(POLARITY)/report/shift.txt

# Copied cones, new registers and the sweep of dead gates
$(POLARITY)/cones/inputs.sha: $(POLARITY_START) $(POLARITY_START_SYNTH) $(POLARITY_NETLIST) $(POLARITY_PATCH) \
                              $(POLARITY_STAGE_SCRIPTS) flow/polarity_cones.tcl FORCE
	$(call stamp,$(KIT_SETTINGS) $(POLARITY_SETTINGS) CLOCK_GATE)

$(POLARITY)/cones/$(DESIGN).odb: $(POLARITY)/cones/inputs.sha
	@mkdir -p $(POLARITY_WORK)
	$(POLARITY_TIME) $(OPENROAD) -log $(@D)/cones.log flow/polarity_cones.tcl

# One rule for each later step, each reading the database of the one before
define polarity_step
$(POLARITY)/$(1)/inputs.sha: $(POLARITY)/$(2)/$(DESIGN).odb $(POLARITY_STAGE_SCRIPTS) $(POLARITY_STAGE_SDC) \
                             flow/polarity_$(3).tcl FORCE
	$$(call stamp,$(KIT_SETTINGS) $(CORNER_SETTINGS) $(CTS_SETTINGS) $(ECO_SETTINGS) $(FINISH_SETTINGS) \
	  $(POLARITY_SETTINGS))

$(POLARITY)/$(1)/$(DESIGN).odb: $(POLARITY)/$(1)/inputs.sha
	POLARITY_STEP=$(1) POLARITY_INPUT=$(POLARITY)/$(2)/$(DESIGN).odb SDC=$(4) \
	  $$(POLARITY_TIME) $$(OPENROAD) -log $$(@D)/$(1).log flow/polarity_$(3).tcl
endef

$(eval $(call polarity_step,place,cones,place,$(SDC)))
$(eval $(call polarity_step,clock,place,clock,$(SDC)))
$(eval $(call polarity_step,scan,clock,scan,$(SDC)))
$(eval $(call polarity_step,repair,scan,repair,$(SDC)))
$(eval $(call polarity_step,shift,repair,repair,constraints/shift.sdc))
$(eval $(call polarity_step,route,shift,route,$(SDC)))

# Repair on the extracted wires of the routed ECO
$(POLARITY)/postroute/inputs.sha: $(POLARITY)/route/$(DESIGN).odb $(POLARITY_STAGE_SCRIPTS) $(POLARITY_STAGE_SDC) \
                                  flow/polarity_postroute.tcl flow/extract.tcl flow/spef_scale.tcl FORCE
	$(call stamp,$(KIT_SETTINGS) $(CORNER_SETTINGS) $(CTS_SETTINGS) $(ECO_SETTINGS) $(POLARITY_SETTINGS))

$(POLARITY)/postroute/$(DESIGN).odb: $(POLARITY)/postroute/inputs.sha
	EXTRACT_ODB=$(POLARITY)/route/$(DESIGN).odb EXTRACT_PREFIX=$(@D)/routed \
	  $(OPENROAD) -log $(@D)/extract.log flow/extract.tcl
	POLARITY_STEP=postroute POLARITY_INPUT=$(POLARITY)/route/$(DESIGN).odb SDC=$(SDC) \
	  $(POLARITY_TIME) $(OPENROAD) -log $(@D)/postroute.log flow/polarity_postroute.tcl

$(eval $(call polarity_step,antenna,postroute,antenna,$(SDC)))

# Fill, views and parasitics of the finished ECO
$(POLARITY)/final/inputs.sha: $(POLARITY)/antenna/$(DESIGN).odb $(POLARITY_STAGE_SCRIPTS) flow/polarity_final.tcl \
                              flow/extract.tcl flow/spef_scale.tcl FORCE
	$(call stamp,$(KIT_SETTINGS) $(FINISH_SETTINGS) $(POLARITY_SETTINGS))

$(POLARITY)/final/$(DESIGN).odb: $(POLARITY)/final/inputs.sha
	$(POLARITY_TIME) $(OPENROAD) -log $(@D)/final.log flow/polarity_final.tcl
	EXTRACT_ODB=$@ EXTRACT_PREFIX=$(@D)/$(DESIGN) $(OPENROAD) -log $(@D)/extract.log flow/extract.tcl

$(POLARITY)/final/$(DESIGN).gds: $(POLARITY)/final/$(DESIGN).odb flow/stream.py flow/picture.py
	DESIGN=$(DESIGN) MACROS="$(shell jq -r '.macros[]' $(DESIGN_JSON))" DEF=$(POLARITY)/final/$(DESIGN).def \
	  GDS=$@ klayout -zz -r flow/stream.py > $(@D)/stream.log 2>&1 || { tail $(@D)/stream.log; false; }
	GDS=$@ PNG=$(@D)/layout.png klayout -zz -r flow/picture.py

# Extracted timing in each mode, the new registers' clock arrivals and the
# ECO's changes against the start
$(POLARITY)/report/%.txt: $(POLARITY)/final/$(DESIGN).odb flow/polarity_report.tcl $(POLARITY_STAGE_SCRIPTS) \
                          $(POLARITY_STAGE_SDC)
	@mkdir -p $(@D)
	POLARITY_MODE=$* SDC=constraints/$*.sdc $(OPENROAD) -log $(@D)/$*.log flow/polarity_report.tcl

# The own checks on the ECO's database, parasitics and netlists
POLARITY_CHECKS := $(POLARITY)/checks
POLARITY_SPEF   := $(POLARITY)/final/$(DESIGN)
POLARITY_FINAL  := $(POLARITY)/final/$(DESIGN)

.PHONY: polarity-own-checks polarity-check-trunk polarity-check-slew polarity-check-tm2 polarity-check-size \
        polarity-check-size-fail polarity-idle-power polarity-scan-shift polarity-reset-x

polarity-own-checks: polarity-check-trunk polarity-check-slew polarity-check-tm2 polarity-check-size \
                     polarity-check-size-fail polarity-idle-power polarity-scan-shift polarity-reset-x \
                     equiv-polarity equiv-polarity-fail polarity-frozen-fail

polarity-check-trunk: $(POLARITY_FINAL).odb
	@mkdir -p $(POLARITY_CHECKS)
	ODB=$< $(OPENROAD) -log $(POLARITY_CHECKS)/trunk.log scripts/check_trunk.tcl

polarity-check-slew: $(POLARITY_FINAL).odb
	@mkdir -p $(POLARITY_CHECKS)
	ODB=$< SPEF_SLOW=$(POLARITY_SPEF)_slow.spef SPEF_FAST=$(POLARITY_SPEF)_fast.spef \
	  SPEF_TYP=$(POLARITY_SPEF)_typ.spef \
	  $(OPENROAD) -log $(POLARITY_CHECKS)/clock_slew.log scripts/check_clock_slew.tcl

polarity-check-tm2: $(POLARITY_FINAL).gds
	@mkdir -p $(POLARITY_CHECKS)
	$(PYTHON_EXE) scripts/check_tm2_spacing.py $< > $(POLARITY_CHECKS)/tm2.log 2>&1; \
	  status=$$?; cat $(POLARITY_CHECKS)/tm2.log; exit $$status

POLARITY_SIZE = ODB=$(POLARITY_FINAL).odb START_ODB=$(abspath $(POLARITY_START)) NETLIST=$(POLARITY)/synth/$(DESIGN).v

polarity-check-size: $(POLARITY_FINAL).odb
	@mkdir -p $(POLARITY_CHECKS)
	$(POLARITY_SIZE) $(OPENROAD) -log $(POLARITY_CHECKS)/size.log scripts/check_size_polarity.tcl

# The size check must fail on a copy of the ECO with one cell of no kind
# added, and pass on the layout itself
polarity-check-size-fail: $(POLARITY_FINAL).odb
	@mkdir -p $(POLARITY_CHECKS)
	ODB=$< BAD_ODB=$(POLARITY_CHECKS)/unknown_cell.odb \
	  $(OPENROAD) -log $(POLARITY_CHECKS)/unknown_cell.log tests/cases/size/polarity_unknown_cell.tcl
	$(POLARITY_SIZE) $(OPENROAD) -log $(POLARITY_CHECKS)/size_proper.log scripts/check_size_polarity.tcl
	! $(POLARITY_SIZE) ODB=$(POLARITY_CHECKS)/unknown_cell.odb \
	  $(OPENROAD) -log $(POLARITY_CHECKS)/size_unknown.log scripts/check_size_polarity.tcl
	grep '^added cell spare_inverter (sg13g2_inv_1) fits no kind' $(POLARITY_CHECKS)/size_unknown.log

# The testbench runs of the activity are the patched ones
polarity-idle-power: $(POLARITY_FINAL).odb $(POLARITY_SRC)/files.sha
	@mkdir -p $(POLARITY_CHECKS)
	cd $(POLARITY_SRC) && ODB=$(POLARITY_FINAL).odb SPEF=$(POLARITY_SPEF)_slow.spef \
	  NETLIST=$(POLARITY_FINAL).v WORK=$(POLARITY_CHECKS)/idle_power \
	  $(OPENROAD) -log $(POLARITY_CHECKS)/idle_power.log $(CURDIR)/scripts/idle_power.tcl

polarity-scan-shift: $(POLARITY_FINAL).odb
	@mkdir -p $(POLARITY_CHECKS)
	scripts/scan_shift/run.sh $(POLARITY_FINAL).v $(POLARITY_CHECKS)/scan_shift \
	  > $(POLARITY_CHECKS)/scan_shift.log 2>&1; status=$$?; cat $(POLARITY_CHECKS)/scan_shift.log; exit $$status

polarity-reset-x: $(POLARITY)/synth/$(DESIGN).v
	@mkdir -p $(POLARITY_CHECKS)
	scripts/reset_x.sh $< $(POLARITY_CHECKS)/reset_x \
	  > $(POLARITY_CHECKS)/reset_x.log 2>&1; status=$$?; cat $(POLARITY_CHECKS)/reset_x.log; exit $$status

# ---------------------------------------------------------------------------
# Sign-off of the ECO
# ---------------------------------------------------------------------------

# The command runs from the patched copy, so that the design files, bench
# and cases are the patched ones, and judges the ECO's netlist and layout
# against the start database.
POLARITY_SIGNOFF_RUN = cd $(POLARITY_SRC) && signoff run signoff/$(DESIGN)_polarity.toml \
                       -D start=$(abspath $(POLARITY_START))

.PHONY: polarity-signoff polarity-signoff-run polarity-release

polarity-signoff:
	$(MAKE) --no-print-directory polarity-gds polarity-report
	$(MAKE) --no-print-directory -k -O polarity-signoff-run polarity-own-checks

polarity-signoff-run: $(POLARITY_FINAL).gds $(POLARITY_SRC)/files.sha
	$(POLARITY_SIGNOFF_RUN) -j 8 --out $(POLARITY_SIGNOFF)/full

polarity-release:
	$(POLARITY_SIGNOFF_RUN) --release -j 8 --out $(POLARITY_SIGNOFF)/release

# ---------------------------------------------------------------------------
# Equivalence with POLARITY held at 0
# ---------------------------------------------------------------------------

# The patched units against the frozen commit, and the proof seen to fail on
# a patch that inverts the luma and the shadow copy at POLARITY 0
POLARITY_EQUIV       := $(POLARITY)/equiv
POLARITY_EQUIV_TRIAL := eco/polarity_wrong.patch

.PHONY: equiv-polarity equiv-polarity-fail
equiv-polarity: $(POLARITY_SRC)/files.sha | polarity-frozen
	@mkdir -p $(POLARITY)
	eco/equiv_polarity.sh $(FROZEN_COMMIT) $(POLARITY_SRC) $(POLARITY_EQUIV) > $(POLARITY)/equiv.log 2>&1; \
	  status=$$?; cat $(POLARITY)/equiv.log; exit $$status

equiv-polarity-fail: $(POLARITY_SRC)/files.sha | polarity-frozen
	@mkdir -p $(POLARITY)
	{ eco/equiv_polarity.sh $(FROZEN_COMMIT) $(POLARITY_SRC) $(POLARITY_EQUIV)/trial_tonemap \
	    polarity_tonemap $(POLARITY_EQUIV_TRIAL) && \
	  eco/equiv_polarity.sh $(FROZEN_COMMIT) $(POLARITY_SRC) $(POLARITY_EQUIV)/trial_regs \
	    polarity_regs $(POLARITY_EQUIV_TRIAL); } > $(POLARITY)/equiv_fail.log 2>&1; \
	  status=$$?; cat $(POLARITY)/equiv_fail.log; exit $$status

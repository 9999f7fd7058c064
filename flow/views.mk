# ---------------------------------------------------------------------------
# views.mk    Hand-off views of the finished block
# ---------------------------------------------------------------------------

# The final files are named by absolute path, so that make views reads the
# finished layout and never reruns the flow for it.
FINAL        = $(abspath $(BUILD)/final)
VIEWS        = $(BUILD)/views
VIEWS_LOG    = $(BUILD)/views_log
VIEW_MODES   = func shift
VIEW_CORNERS = slow fast
VIEW_PROBE   = flow/views_probe.tcl

# The integration table adds the typical corner and the sign-off report
VIEW_SIGNOFF    = $(BUILD)/signoff/full
TABLE_CORNERS   = slow typ fast
TYP_LIB         = $(STDCELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_TYP_CORNER = typ_1p20V_25C
export VIEW_SIGNOFF TYP_LIB SRAM_TYP_CORNER

VIEW_FILES = $(DESIGN).gds $(DESIGN).v $(DESIGN)_pg.v $(DESIGN).lef $(DESIGN)_pins.txt \
             $(foreach mode,$(VIEW_MODES),$(DESIGN)_$(mode).sdc) \
             $(foreach corner,$(VIEW_CORNERS),$(DESIGN)_$(corner).lib $(DESIGN)_$(corner)_min.lib) \
             $(foreach corner,slow typ fast,$(DESIGN)_$(corner).spef) \
             $(DESIGN)_integration.rst

.PHONY: views views-files views-check

views: $(VIEWS)/MANIFEST.sha256

# The views without the integration table, which needs the sign-off report
views-files: $(addprefix $(VIEWS)/,$(filter-out $(DESIGN)_integration.rst,$(VIEW_FILES)))

# ---------------------------------------------------------------------------
# Copies of the final layout
# ---------------------------------------------------------------------------

$(VIEWS)/$(DESIGN).gds $(VIEWS)/$(DESIGN).v: $(VIEWS)/%: $(FINAL)/%
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(DESIGN)_%.spef: $(FINAL)/$(DESIGN)_%.spef
	@mkdir -p $(@D)
	cp $< $@

# ---------------------------------------------------------------------------
# Constraints by mode
# ---------------------------------------------------------------------------

# The port budgets' reference register of each mode is chosen at every
# corner in a session of its own.
define view_reference
$(VIEWS_LOG)/reference_$(1)_$(2).txt: constraints/$(1).sdc $(SDC_ALL) $(FINAL)/$(DESIGN).odb \
                                    $(FINAL)/$(DESIGN)_$(2).spef flow/views_sdc.tcl $(VIEW_PROBE)
	@mkdir -p $$(@D)
	VIEW_MODE=$(1) VIEW_CORNER=$(2) VIEW_REFERENCE=$$@ \
	  $$(OPENROAD) -log $(VIEWS_LOG)/reference_$(1)_$(2).log flow/views_sdc.tcl
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(TABLE_CORNERS),$(eval $(call view_reference,$(mode),$(corner)))))

$(VIEWS)/$(DESIGN)_%.sdc: constraints/%.sdc $(SDC_ALL) flow/views_sdc.tcl $(VIEW_PROBE) \
                          $(foreach corner,$(TABLE_CORNERS),$(VIEWS_LOG)/reference_%_$(corner).txt)
	@mkdir -p $(@D) $(VIEWS_LOG)
	VIEW_MODE=$* VIEW_LOG=$(VIEWS_LOG) $(OPENROAD) -log $(VIEWS_LOG)/sdc_$*.log flow/views_sdc.tcl

# ---------------------------------------------------------------------------
# Abstract, supply netlist and pin map
# ---------------------------------------------------------------------------

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_pg.v $(VIEWS)/$(DESIGN)_pins.txt &: $(FINAL)/$(DESIGN).odb \
                                                                         flow/views_abstract.tcl
	@mkdir -p $(VIEWS) $(VIEWS_LOG)
	$(OPENROAD) -log $(VIEWS_LOG)/abstract.log flow/views_abstract.tcl

# ---------------------------------------------------------------------------
# Timing views by corner
# ---------------------------------------------------------------------------

# The flat timing of each mode and corner gives the input transitions of
# the views, the figures that the black-box check compares against and the
# arrivals behind each input pin.
$(VIEWS_LOG)/flat_%.txt $(VIEWS_LOG)/stages_%.txt: $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc $(FINAL)/$(DESIGN).odb \
                         $(foreach corner,$(VIEW_CORNERS),$(FINAL)/$(DESIGN)_$(corner).spef) \
                         flow/views_check.tcl $(VIEW_PROBE)
	@mkdir -p $(@D)
	VIEW_SIDE=flat VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) -log $(VIEWS_LOG)/flat_$*.log flow/views_check.tcl

define timing_view
$(VIEWS)/$(DESIGN)_$(1).lib $(VIEWS)/$(DESIGN)_$(1)_min.lib $(VIEWS_LOG)/$(DESIGN)_$(1)_stages.txt \
    $(VIEWS_LOG)/$(DESIGN)_$(1)_figures.txt &: $(VIEWS_LOG)/flat_func_$(1).txt \
    $(VIEWS)/$(DESIGN)_func.sdc $(FINAL)/$(DESIGN).odb $(FINAL)/$(DESIGN)_$(1).spef flow/views.tcl $(VIEW_PROBE)
	VIEW_CORNER=$(1) $(OPENROAD) -log $(VIEWS_LOG)/lib_$(1).log flow/views.tcl
endef
$(foreach corner,$(VIEW_CORNERS),$(eval $(call timing_view,$(corner))))

# ---------------------------------------------------------------------------
# Integration table
# ---------------------------------------------------------------------------

# Insertion delay and port budgets of each mode and corner, one session each
TABLE_RUNS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(TABLE_CORNERS),$(mode)_$(corner)))

$(VIEWS_LOG)/latency_%.txt: $(VIEWS)/$(DESIGN)_func.sdc $(VIEWS)/$(DESIGN)_shift.sdc $(FINAL)/$(DESIGN).odb \
                            $(foreach corner,$(TABLE_CORNERS),$(FINAL)/$(DESIGN)_$(corner).spef) \
                            flow/views_table.tcl $(VIEW_PROBE)
	@mkdir -p $(@D)
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
	  $(OPENROAD) -log $(VIEWS_LOG)/latency_$*.log flow/views_table.tcl

# Power and static drop come from the sign-off command's report of this
# build, so make views runs after make signoff-run.
$(VIEWS)/$(DESIGN)_integration.rst: $(foreach run,$(TABLE_RUNS),$(VIEWS_LOG)/latency_$(run).txt) \
                                    $(foreach corner,$(VIEW_CORNERS),$(VIEWS_LOG)/$(DESIGN)_$(corner)_figures.txt) \
                                    $(VIEW_SIGNOFF)/report.json $(FINAL)/$(DESIGN).odb flow/views_table.tcl
	$(OPENROAD) -log $(VIEWS_LOG)/table.log flow/views_table.tcl

$(VIEW_SIGNOFF)/report.json:
	@echo "views: $@ is missing. The integration table takes power and static drop from it, so run make signoff-run first."
	@echo "VIEWS TABLE FAIL"
	@false

# ---------------------------------------------------------------------------
# Checksums
# ---------------------------------------------------------------------------

$(VIEWS)/MANIFEST.sha256: $(addprefix $(VIEWS)/,$(VIEW_FILES))
	cd $(VIEWS) && { echo "# sha256 of every hand-off file of $(DESIGN), written by make views from $(BUILD)/final"; \
	  sha256sum $(VIEW_FILES); } > MANIFEST.sha256
	@cat $@

# ---------------------------------------------------------------------------
# Black-box check
# ---------------------------------------------------------------------------

# The LEF and Liberty views in a top of their own against the flat block,
# in each mode at each corner. VIEW_LIB="LATE EARLY" puts other Liberty
# files under test.
VIEW_CHECKS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))

views-check: views $(foreach check,$(VIEW_CHECKS),$(VIEWS_LOG)/flat_$(check).txt)
	@status=0; for check in $(VIEW_CHECKS); do \
	  mode=$${check%_*}; corner=$${check#*_}; \
	  VIEW_SIDE=black_box VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_LIB="$(VIEW_LIB)" \
	    $(OPENROAD) -log $(VIEWS_LOG)/check_$$check.log flow/views_check.tcl > /dev/null 2>&1 || status=1; \
	  sed -n '/^Port timing/,$$p' $(VIEWS_LOG)/check_$$check.log; \
	done; exit $$status

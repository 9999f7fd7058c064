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
VIEW_GRADES  = 125 100
VIEW_PROBE   = flow/views_probe.tcl

# The integration table adds the typical corner and the sign-off reports
# of both grades
VIEW_SIGNOFF_125 = $(BUILD)/signoff/full_125
VIEW_SIGNOFF_100 = $(BUILD)/signoff/full
TABLE_CORNERS    = slow typ fast
TYP_LIB          = $(STDCELL_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SRAM_TYP_CORNER  = typ_1p20V_25C
export VIEW_SIGNOFF_125 VIEW_SIGNOFF_100 TYP_LIB SRAM_TYP_CORNER

# Mode, corner and grade of a stem such as func_slow_125
word_mode   = $(word 1,$(subst _, ,$(1)))
word_corner = $(word 2,$(subst _, ,$(1)))
word_grade  = $(word 3,$(subst _, ,$(1)))

VIEW_FILES = $(DESIGN).gds $(DESIGN).v $(DESIGN)_pg.v $(DESIGN).lef $(DESIGN)_pins.txt \
             $(foreach mode,$(VIEW_MODES),$(foreach grade,$(VIEW_GRADES),$(DESIGN)_$(mode)_$(grade).sdc)) \
             $(foreach corner,$(VIEW_CORNERS),$(foreach grade,$(VIEW_GRADES), \
               $(DESIGN)_$(corner)_$(grade).lib $(DESIGN)_$(corner)_$(grade)_min.lib)) \
             $(foreach corner,slow typ fast,$(DESIGN)_$(corner).spef) \
             $(DESIGN)_integration.rst

.PHONY: views views-files views-check

views: $(VIEWS)/MANIFEST.sha256

# The views without the integration table, which needs the sign-off reports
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
# Constraints by mode and grade
# ---------------------------------------------------------------------------

# The port budgets' reference register of each mode and grade is chosen at
# every corner in a session of its own.
define view_reference
$(VIEWS_LOG)/reference_$(1).txt: constraints/$(call word_mode,$(1)).sdc $(SDC_ALL) $(FINAL)/$(DESIGN).odb \
    $(FINAL)/$(DESIGN)_$(call word_corner,$(1)).spef flow/views_sdc.tcl $(VIEW_PROBE)
	@mkdir -p $$(@D)
	VIEW_MODE=$(call word_mode,$(1)) VIEW_CORNER=$(call word_corner,$(1)) VIEW_GRADE=$(call word_grade,$(1)) \
	  VIEW_REFERENCE=$$@ $$(OPENROAD) -log $(VIEWS_LOG)/reference_$(1).log flow/views_sdc.tcl
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(TABLE_CORNERS),$(foreach grade,$(VIEW_GRADES), \
  $(eval $(call view_reference,$(mode)_$(corner)_$(grade))))))

define view_sdc
$(VIEWS)/$(DESIGN)_$(1)_$(2).sdc: constraints/$(1).sdc $(SDC_ALL) flow/views_sdc.tcl $(VIEW_PROBE) \
    $(foreach corner,$(TABLE_CORNERS),$(VIEWS_LOG)/reference_$(1)_$(corner)_$(2).txt)
	@mkdir -p $$(@D) $(VIEWS_LOG)
	VIEW_MODE=$(1) VIEW_GRADE=$(2) VIEW_LOG=$(VIEWS_LOG) \
	  $$(OPENROAD) -log $(VIEWS_LOG)/sdc_$(1)_$(2).log flow/views_sdc.tcl
endef
$(foreach mode,$(VIEW_MODES),$(foreach grade,$(VIEW_GRADES),$(eval $(call view_sdc,$(mode),$(grade)))))

# ---------------------------------------------------------------------------
# Abstract, supply netlist and pin map
# ---------------------------------------------------------------------------

$(VIEWS)/$(DESIGN).lef $(VIEWS)/$(DESIGN)_pg.v $(VIEWS)/$(DESIGN)_pins.txt &: $(FINAL)/$(DESIGN).odb \
                                                                         flow/views_abstract.tcl
	@mkdir -p $(VIEWS) $(VIEWS_LOG)
	$(OPENROAD) -log $(VIEWS_LOG)/abstract.log flow/views_abstract.tcl

# ---------------------------------------------------------------------------
# Timing views by corner and grade
# ---------------------------------------------------------------------------

# The flat timing of each mode, corner and grade gives the input
# transitions of the views, the figures that the black-box check compares
# against and the arrivals behind each input pin.
define view_flat
$(VIEWS_LOG)/flat_$(1).txt $(VIEWS_LOG)/stages_$(1).txt $(VIEWS_LOG)/slews_$(1).txt &: \
    $(VIEWS)/$(DESIGN)_$(call word_mode,$(1))_$(call word_grade,$(1)).sdc $(FINAL)/$(DESIGN).odb \
    $(FINAL)/$(DESIGN)_$(call word_corner,$(1)).spef flow/views_check.tcl $(VIEW_PROBE)
	@mkdir -p $$(@D)
	VIEW_SIDE=flat VIEW_MODE=$(call word_mode,$(1)) VIEW_CORNER=$(call word_corner,$(1)) \
	  VIEW_GRADE=$(call word_grade,$(1)) $$(OPENROAD) -log $(VIEWS_LOG)/flat_$(1).log flow/views_check.tcl
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(foreach grade,$(VIEW_GRADES), \
  $(eval $(call view_flat,$(mode)_$(corner)_$(grade))))))

# One session for each corner and grade, with that corner's libraries alone
define timing_view
$(VIEWS)/$(DESIGN)_$(1)_$(2).lib $(VIEWS)/$(DESIGN)_$(1)_$(2)_min.lib $(VIEWS_LOG)/$(DESIGN)_$(1)_$(2)_stages.txt \
    $(VIEWS_LOG)/$(DESIGN)_$(1)_$(2)_figures.txt &: $(VIEWS_LOG)/slews_func_$(1)_$(2).txt \
    $(VIEWS)/$(DESIGN)_func_$(2).sdc $(FINAL)/$(DESIGN).odb $(FINAL)/$(DESIGN)_$(1).spef flow/views.tcl $(VIEW_PROBE)
	VIEW_CORNER=$(1) VIEW_GRADE=$(2) $$(OPENROAD) -log $(VIEWS_LOG)/lib_$(1)_$(2).log flow/views.tcl
endef
$(foreach corner,$(VIEW_CORNERS),$(foreach grade,$(VIEW_GRADES),$(eval $(call timing_view,$(corner),$(grade)))))

# ---------------------------------------------------------------------------
# Integration table
# ---------------------------------------------------------------------------

# Insertion delay and port budgets of each mode, corner and grade, one
# session each
TABLE_RUNS = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(TABLE_CORNERS),$(foreach grade,$(VIEW_GRADES), \
               $(mode)_$(corner)_$(grade))))

define table_run
$(VIEWS_LOG)/latency_$(1).txt: $(VIEWS)/$(DESIGN)_$(call word_mode,$(1))_$(call word_grade,$(1)).sdc \
    $(FINAL)/$(DESIGN).odb $(FINAL)/$(DESIGN)_$(call word_corner,$(1)).spef flow/views_table.tcl $(VIEW_PROBE)
	@mkdir -p $$(@D)
	VIEW_MODE=$(call word_mode,$(1)) VIEW_CORNER=$(call word_corner,$(1)) VIEW_GRADE=$(call word_grade,$(1)) \
	  $$(OPENROAD) -log $(VIEWS_LOG)/latency_$(1).log flow/views_table.tcl
endef
$(foreach run,$(TABLE_RUNS),$(eval $(call table_run,$(run))))

# Power and static drop come from the sign-off command's reports of this
# build, so make views runs after make signoff-run and signoff-run-125.
$(VIEWS)/$(DESIGN)_integration.rst: $(foreach run,$(TABLE_RUNS),$(VIEWS_LOG)/latency_$(run).txt) \
                                    $(foreach corner,$(VIEW_CORNERS),$(foreach grade,$(VIEW_GRADES), \
                                      $(VIEWS_LOG)/$(DESIGN)_$(corner)_$(grade)_figures.txt)) \
                                    $(VIEW_SIGNOFF_125)/report.json $(VIEW_SIGNOFF_100)/report.json \
                                    $(FINAL)/$(DESIGN).odb flow/views_table.tcl
	$(OPENROAD) -log $(VIEWS_LOG)/table.log flow/views_table.tcl

$(VIEW_SIGNOFF_125)/report.json $(VIEW_SIGNOFF_100)/report.json:
	@echo "views: $@ is missing. The integration table takes power and static drop from the"
	@echo "sign-off report of each grade, so run make signoff-run-125 and signoff-run first."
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
# in each mode at each corner in both grades. VIEW_LIB="LATE EARLY" puts
# other Liberty files under test in every check.
VIEW_CHECKS = $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
                $(mode)_$(corner)_$(grade))))

views-check: views $(foreach check,$(VIEW_CHECKS),$(VIEWS_LOG)/flat_$(check).txt)
	@status=0; for check in $(VIEW_CHECKS); do \
	  mode=$${check%%_*}; grade=$${check##*_}; corner=$${check#*_}; corner=$${corner%_*}; \
	  VIEW_SIDE=black_box VIEW_MODE=$$mode VIEW_CORNER=$$corner VIEW_GRADE=$$grade VIEW_LIB="$(VIEW_LIB)" \
	    $(OPENROAD) -log $(VIEWS_LOG)/check_$$check.log flow/views_check.tcl > /dev/null 2>&1 || status=1; \
	  sed -n '/^Port timing/,$$p' $(VIEWS_LOG)/check_$$check.log; \
	done; exit $$status

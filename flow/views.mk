# Views of the partition and of the top's outline that OUTLINE names, for integration
# The derivative's views have the outline's name and hold the top's cell, organdy_trk.

VIEWS_DIR ?= $(BUILD)/views
VIEWS_PART_DIR := $(VIEWS_DIR)/$(PART)
VIEWS_TOP_DIR := $(VIEWS_DIR)/$(OUTLINE)
VIEWS_CORNERS := slow typical fast
VIEWS_PART_MODES := func shift
VIEWS_TOP_MODES := func trk_off shift

# Final layouts and their sign-off runs
VIEWS_PART_LAYOUT ?= $(PNR_DIR)/$(PART)
VIEWS_TOP_LAYOUT ?= $(PNR_DIR)/$(OUTLINE)
VIEWS_PART_SIGNOFF ?= $(BUILD)/signoff/$(PART)
VIEWS_TOP_SIGNOFF ?= $(BUILD)/signoff/$(OUTLINE)

# Corner names of sign-off's parasitics and of the partition's timing views
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_typical := typ_1p20V_25C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
PART_VIEW_SUFFIX_slow := slow
PART_VIEW_SUFFIX_typical := typ
PART_VIEW_SUFFIX_fast := fast

# Supply pins of each abstract, with their layers
VIEWS_PART_SUPPLIES := VDD_TRK=TopMetal1,VSS=TopMetal1
VIEWS_TOP_SUPPLIES := VDD=TopMetal2,VDD_TRK=TopMetal2,VSS=TopMetal2

views_comma := ,
views_space := $(subst ,, )
views_list = $(subst $(views_space),$(views_comma),$(strip $(1)))
# Each mode's constraints at every grade offered, the base grade's without a suffix: modes, grades
views_grade_modes = $(foreach grade,$(2),$(foreach mode,$(1),$(mode)$(if $(filter base,$(grade)),,_$(grade))))
views_files = $(addprefix $(VIEWS_DIR)/$(1)/$(1),.gds .lef .v .pg.v .upf _spares.csv $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib \
  _$(corner).spef) $(foreach mode,$(call views_grade_modes,$(2),$(3)),_$(mode).sdc))
VIEWS_PART_FILES := $(call views_files,$(PART),$(VIEWS_PART_MODES),$(GRADES))
VIEWS_TOP_FILES := $(call views_files,$(OUTLINE),$(VIEWS_TOP_MODES),$(TOP_GRADES))
signoff_spef = $(1)/parasitics/$(SIGNOFF_CORNER_$(2)).spef

.PHONY: views check-views

# Stamp each level's final layout, parasitics, constraints and scripts
# The layouts and sign-off runs are read, never named as prerequisites, so that no layout step
# or sign-off run is started from here.
$(VIEWS_PART_DIR)/inputs.sha256: FORCE
	@scripts/stamp $@ --text "$(TOOL_VERSIONS) $(VIEWS_PART_LAYOUT) $(VIEWS_PART_SIGNOFF)" \
	  $(addprefix $(VIEWS_PART_LAYOUT)/,final.odb final.gds final.def $(PART).lef) \
	  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PART_LAYOUT)/$(PART)_$(PART_VIEW_SUFFIX_$(corner)).lib \
	    $(call signoff_spef,$(VIEWS_PART_SIGNOFF),$(corner))) \
	  constraints/$(PART) constraints/grades.tcl flow/views flow/settings.tcl

$(VIEWS_TOP_DIR)/inputs.sha256: FORCE
	@scripts/stamp $@ --text "$(TOOL_VERSIONS) $(VIEWS_TOP_LAYOUT) $(VIEWS_TOP_SIGNOFF)" \
	  $(addprefix $(VIEWS_TOP_LAYOUT)/,final.odb final.gds final.def) \
	  $(foreach corner,$(VIEWS_CORNERS),$(call signoff_spef,$(VIEWS_TOP_SIGNOFF),$(corner))) \
	  constraints/$(TOP) constraints/grades.tcl flow/views flow/settings.tcl

# Views that every level gets alike: views' name, layout, sign-off run, design, grades
define views_level
# Copy the filled GDS
$(VIEWS_DIR)/$(1)/$(1).gds: $(VIEWS_DIR)/$(1)/inputs.sha256
	@echo "views: $(1) GDS"
	@cp $(2)/final.gds $$@

# Copy sign-off's parasitics of each corner
$(VIEWS_DIR)/$(1)/$(1)_%.spef: $(VIEWS_DIR)/$(1)/inputs.sha256
	@echo "views: $(1) parasitics, $$* corner"
	@test -s $$(call signoff_spef,$(3),$$*) || { echo "views: no $$(call signoff_spef,$(3),$$*), run sign-off first"; exit 1; }
	@cp $$(call signoff_spef,$(3),$$*) $$@

# Write both netlists, the top's abstract too, and read the power intent on the final layout
$(VIEWS_DIR)/$(1)/layout.done: $(VIEWS_DIR)/$(1)/inputs.sha256
	@echo "views: $(1) netlists$(if $(filter-out $(PART),$(1)), and abstract)"
	@rm -f $$@
	@LEVEL=$(1) DB=$(2)/final.odb OUT=$(VIEWS_DIR)/$(1) UPF=upf/$(4).upf \
	  LEF=$(if $(filter-out $(PART),$(1)),$(VIEWS_DIR)/$(1)/$(1).lef) \
	  $(PNR_RUN) -log $(VIEWS_DIR)/$(1)/layout.log flow/views/layout.tcl >/dev/null \
	  || { tail -n 20 $(VIEWS_DIR)/$(1)/layout.log; exit 1; }
	@date -u >$$@

$(VIEWS_DIR)/$(1)/$(1).v $(VIEWS_DIR)/$(1)/$(1).pg.v: $(VIEWS_DIR)/$(1)/layout.done
	@test -s $$@ || { echo "views: no $$@"; exit 1; }

# List the spare cells and their places
$(VIEWS_DIR)/$(1)/$(1)_spares.csv: $(VIEWS_DIR)/$(1)/inputs.sha256 scripts/spare_cells.py
	@echo "views: $(1) spare cells"
	@python3 scripts/spare_cells.py $(2)/final.def --level $(1) --reach $$(CHECK_SPARE_REACH_$(4)) \
	  --share $$(CHECK_SPARE_SHARE_$(4)) --list $$@ \
	  >$(VIEWS_DIR)/$(1)/spares.log || { tail -n 5 $(VIEWS_DIR)/$(1)/spares.log; rm -f $$@; exit 1; }

$(VIEWS_DIR)/$(1)/$(1).upf: $(VIEWS_DIR)/$(1)/layout.done
	@cp upf/$(4).upf $$@

# Write each mode's constraints flat, at all corners at once, at each grade offered
$(if $(filter base,$(5)),$(call views_sdc_rule,$(1),$(2),,base,$(4)))
$(if $(filter g128,$(5)),$(call views_sdc_rule,$(1),$(2),_g128,g128,$(4)))
endef

# One grade's constraints of a level: views' name, layout, file suffix, grade, design
define views_sdc_rule
$(VIEWS_DIR)/$(1)/$(1)_%$(3).sdc: $(VIEWS_DIR)/$(1)/inputs.sha256 $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)/$(1)_$(corner).spef) \
  $(if $(filter-out $(PART),$(1)),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PART_DIR)/$(PART)_$(corner).lib))
	@echo "views: $(1) constraints, $$* mode, grade $(4)"
	@DB=$(2)/final.odb SDC=constraints/$(5)/$$*.sdc OUT=$$@ TRK_GRADE=$(4) \
	  $(foreach corner,$(VIEWS_CORNERS),SPEF_$(corner)=$(VIEWS_DIR)/$(1)/$(1)_$(corner).spef \
	    BLOCK_LIB_$(corner)=$(if $(filter-out $(PART),$(1)),$(VIEWS_PART_DIR)/$(PART)_$(corner).lib)) \
	  $(PNR_RUN) -log $(VIEWS_DIR)/$(1)/constraints_$$*$(3).log flow/views/constraints.tcl >/dev/null \
	  || { tail -n 20 $(VIEWS_DIR)/$(1)/constraints_$$*$(3).log; exit 1; }
endef

$(eval $(call views_level,$(PART),$(VIEWS_PART_LAYOUT),$(VIEWS_PART_SIGNOFF),$(PART),$(GRADES)))
$(eval $(call views_level,$(OUTLINE),$(VIEWS_TOP_LAYOUT),$(VIEWS_TOP_SIGNOFF),$(TOP),$(TOP_GRADES)))

# Copy the partition's abstract and timing views, which its layout writes
$(VIEWS_PART_DIR)/$(PART).lef: $(VIEWS_PART_DIR)/inputs.sha256
	@echo "views: $(PART) abstract"
	@cp $(VIEWS_PART_LAYOUT)/$(PART).lef $@

$(VIEWS_PART_DIR)/$(PART)_%.lib: $(VIEWS_PART_DIR)/inputs.sha256
	@echo "views: $(PART) timing, $* corner"
	@cp $(VIEWS_PART_LAYOUT)/$(PART)_$(PART_VIEW_SUFFIX_$*).lib $@

# The top's abstract comes with its netlists
$(VIEWS_TOP_DIR)/$(OUTLINE).lef: $(VIEWS_TOP_DIR)/layout.done
	@test -s $@ || { echo "views: no $@"; exit 1; }

# Constraints of the top's timing model, without input drivers
# The model takes the layout's scan enable settings (free, its own paths false), so that the scan
# ports keep their arcs.
$(VIEWS_TOP_DIR)/model_sdc/func.sdc: $(VIEWS_TOP_DIR)/inputs.sha256
	@rm -rf $(@D) && mkdir -p $(@D)
	@for sdc in constraints/$(TOP)/*.sdc; do \
	  sed -e '/^[[:space:]]*set_driving_cell/d' \
	    -e 's|\[file dirname \[info script\]\] \.\. grades\.tcl|$(abspath constraints) grades.tcl|' \
	    $$sdc >$(@D)/$$(basename $$sdc); \
	done

# Write the top's timing model one corner a session, with the partition's view of that corner
$(VIEWS_TOP_DIR)/$(OUTLINE)_%.lib: $(VIEWS_TOP_DIR)/model_sdc/func.sdc $(VIEWS_TOP_DIR)/$(OUTLINE)_%.spef $(VIEWS_PART_DIR)/$(PART)_%.lib
	@echo "views: $(OUTLINE) timing, $* corner"
	@LEVEL=$(TOP) CORNER=$* DB=$(VIEWS_TOP_LAYOUT)/final.odb BLOCK_LIBS=$(VIEWS_PART_DIR)/$(PART)_$*.lib \
	  TRK_GRADE=$(TOP_LAYOUT_GRADE) SPEF=$(VIEWS_TOP_DIR)/$(OUTLINE)_$*.spef \
	  SDC="$(addprefix $(VIEWS_TOP_DIR)/model_sdc/,func.sdc flow.sdc)" \
	  LIBRARY=$(OUTLINE)_$* OUT=$@ $(PNR_RUN) -log $(VIEWS_TOP_DIR)/timing_$*.log flow/views/timing.tcl >/dev/null \
	  || { tail -n 20 $(VIEWS_TOP_DIR)/timing_$*.log; exit 1; }
	@grep -E "^worst slack" $(VIEWS_TOP_DIR)/timing_$*.log | sed "s/^/views: $(OUTLINE) $*: /"

# Every view of the partition and the outline, then the check of the set
views: $(VIEWS_PART_FILES) $(VIEWS_TOP_FILES)
	@$(MAKE) --no-print-directory check-views

# Expected views of the partition and the outline, each present and well formed, the outline's
# holding the top's cell
check-views:
	@python3 tests/check_views.py --dir $(VIEWS_DIR) --corners $(call views_list,$(VIEWS_CORNERS)) \
	  $(PART):$(call views_list,$(call views_grade_modes,$(VIEWS_PART_MODES),$(GRADES))):$(VIEWS_PART_SUPPLIES) \
	  $(OUTLINE)=$(TOP):$(call views_list,$(call views_grade_modes,$(VIEWS_TOP_MODES),$(TOP_GRADES))):$(VIEWS_TOP_SUPPLIES)

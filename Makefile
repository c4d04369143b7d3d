# Organdy-TRK build and checks

include tools/tools.mk

SHELL := bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

BUILD := build
PDK_ROOT ?= /opt/pdk
SIGNOFF ?= signoff
# Options of the whole sign-off runs, such as --record or --release
SIGNOFF_FLAGS ?=
SIGNOFF_SDC_DIR ?= /opt/signoff
export PDK_ROOT THREADS SIGNOFF_SDC_DIR

# Speed grades, whose figures stand in constraints/grades.tcl: the layout
# closes at the faster one, and sign-off judges it at both
GRADES := base g128
FLOW_GRADE := g128
TRK_GRADE := $(FLOW_GRADE)
export TRK_GRADE
grade_figure = $(shell printf 'source constraints/grades.tcl\nputs [dict get [::trk_grade::figures $(1)] $(2)]\n' | tclsh)

# Outlines of the top, whose given figures stand in flow/outlines.tcl: the base outline and the
# compact derivative, each around the same partitions. OUTLINE names the one that the top's
# layout, checks and views work on; each has its own layout and sign-off folders.
OUTLINES := organdy_trk organdy_trk_compact
OUTLINE ?= organdy_trk
TRK_OUTLINE := $(OUTLINE)
export TRK_OUTLINE
outline_figure = $(shell printf 'source flow/outlines.tcl\nputs [::trk_outline::figure %s %s]\n' $(1) $(2) | tclsh)
# The speed grade that the outline is laid out at, and the grades that sign-off judges it at
TOP_LAYOUT_GRADE := $(call outline_figure,$(OUTLINE),grade)
TOP_GRADES := $(call outline_figure,$(OUTLINE),grades)
ifeq ($(and $(filter $(OUTLINE),$(OUTLINES)),$(TOP_LAYOUT_GRADE),$(TOP_GRADES)),)
$(error OUTLINE=$(OUTLINE) names no outline of flow/outlines.tcl, one of $(OUTLINES))
endif

# Sign-off flags by grade: a grade left open runs without --release; the derivative's flags
SIGNOFF_FLAGS_base ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_g128 ?= $(SIGNOFF_FLAGS)
SIGNOFF_FLAGS_compact ?= $(SIGNOFF_FLAGS)
SIGNOFF_TOP_THREADS ?= 5

# Run configurations side by side, each to its own folder and log: configurations, threads each
define signoff_configs
$(if $(strip $(1)),,$(error no sign-off configuration given to run))mkdir -p $(BUILD)/signoff; status=0; \
$(foreach config,$(1),$(SIGNOFF) run signoff/$(config).toml -j $(2) $(call config_flags,$(config)) \
  --out $(BUILD)/signoff/$(config) >$(BUILD)/signoff/$(config).log 2>&1 &) \
for config in $(1); do wait -n || status=1; done; \
for config in $(1); do \
  echo "=== sign-off $$config"; cat $(BUILD)/signoff/$$config.log; \
done; \
exit $$status
endef

# One level's configurations of every grade: level, grades. The base grade's configuration has
# the level's name, another grade's adds _GRADE; the compact outline's flags are its own.
grade_config = $(1)$(if $(filter base,$(2)),,_$(2))
grade_configs = $(foreach grade,$(2),$(call grade_config,$(1),$(grade)))
config_flags = $(if $(filter organdy_trk_compact,$(1)),$(SIGNOFF_FLAGS_compact),$(SIGNOFF_FLAGS_$(or $(filter g128,$(lastword $(subst _, ,$(1)))),base)))

# Kit views at the slow corner
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAMS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
CELL_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIBERTY := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)
TECH_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_tech.lef
CELL_LEF := $(KIT)/sg13g2_stdcell/lef/sg13g2_stdcell.lef
SRAM_LEF := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)
SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(sram).v)
LIBERTY := $(CELL_LIBERTY) $(SRAM_LIBERTY)
LEF := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)

# Design sources, as the designs' descriptions list them
TOP := organdy_trk
PART := trk_part
TOP_FILES := $(shell python3 scripts/design_files.py design.json)
PART_FILES := $(shell python3 scripts/design_files.py designs/$(PART).json)

# Build folders and results
SYNTH_DIR := $(BUILD)/synth
PNR_DIR := $(BUILD)/pnr
CHECK_DIR := $(BUILD)/check
TOP_NETLIST := $(SYNTH_DIR)/$(TOP)/synth.v
PART_NETLIST := $(SYNTH_DIR)/$(PART)/synth.v

# Physical flow, whose scripts stand in flow/
PART_PLACED := $(PNR_DIR)/$(PART)/5_place.def
TOP_PLACED := $(PNR_DIR)/$(OUTLINE)/5_place.def
PART_VIEWS := $(PNR_DIR)/$(PART)/$(PART).lef $(PNR_DIR)/$(PART)/$(PART)_slow.lib

.PHONY: all synth-part synth-top cells taps lint bench place-part place-top check-placed check-floorplan check-floorplan-top \
  check-taps equiv-part equiv-placed equiv-top early early-part early-top ci signoff clean FORCE

all: synth-part synth-top cells

# Synthesis of one level: name, sources, black boxes
define synth_level
$(SYNTH_DIR)/$(1)/inputs.sha256: FORCE
	@scripts/stamp $$@ --text "$$(TOOL_VERSIONS) $(FLOW_GRADE) $(3) $(LIBERTY) $(LEF)" $(2) $$(wildcard constraints/$(1)/*.sdc) \
	  constraints/grades.tcl \
	  $(SYNTH_SCRIPT) tools/tools.mk

$(SYNTH_DIR)/$(1)/synth.v: $(SYNTH_DIR)/$(1)/inputs.sha256
	@echo "synthesis: $(1)"
	@rm -rf $$(@D)/stages $$@ && mkdir -p $$(@D)
	@SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=constraints/$(1)/func.sdc SYNTH_BLACKBOXES="$(3)" \
	  SYNTH_OUT=$$(@D) SYNTH_LIBERTY="$(LIBERTY)" SYNTH_LEF="$(LEF)" \
	  $(SYNTH_RUN) >$$(@D)/synth.log 2>&1 || { tail -n 30 $$(@D)/synth.log; exit 1; }
	@$(call SYNTH_SDC_CHECK,$$(@D)/synth.log) || { echo "synthesis: $(1)'s constraints were not all read"; rm -f $$@; exit 1; }
	@grep -E "^(cells|registers|area|worst slack|total negative slack)" $$(@D)/results.txt

$(SYNTH_DIR)/$(1)/by_module/by_module.v: $(SYNTH_DIR)/$(1)/inputs.sha256
	@echo "synthesis by module: $(1)"
	@rm -f $$@ && mkdir -p $$(@D)
	@SYNTH_BY_MODULE=1 SYNTH_TOP=$(1) SYNTH_FILES="$(2)" SYNTH_SDC=constraints/$(1)/func.sdc \
	  SYNTH_BLACKBOXES="$(3)" SYNTH_OUT=$$(@D) SYNTH_LIBERTY="$(LIBERTY)" SYNTH_LEF="$(LEF)" \
	  $(SYNTH_RUN) >$$(@D)/synth.log 2>&1 || { tail -n 30 $$(@D)/synth.log; exit 1; }
	@$(call SYNTH_SDC_CHECK,$$(@D)/synth.log) || { echo "synthesis: $(1)'s constraints were not all read"; rm -f $$@; exit 1; }
endef

$(eval $(call synth_level,$(PART),$(PART_FILES),))
$(eval $(call synth_level,$(TOP),$(TOP_FILES),$(PART)))

synth-part: $(PART_NETLIST)
synth-top: $(TOP_NETLIST)

# Cell counts by unit and level
$(SYNTH_DIR)/cells.rst: $(SYNTH_DIR)/$(PART)/by_module/by_module.v $(SYNTH_DIR)/$(TOP)/by_module/by_module.v \
  scripts/count_cells.py
	@python3 scripts/count_cells.py --part $(word 1,$^) --top $(word 2,$^) --copies 4 -o $@ >/dev/null

cells: $(SYNTH_DIR)/cells.rst
	@cat $<

# Partition size at each tap count, from a copy of the RTL
TAPS_DIR := $(SYNTH_DIR)/taps
TAP_COUNTS := 2 3 4 5 6

$(TAPS_DIR)/%/by_module.v: $(SYNTH_DIR)/$(PART)/inputs.sha256
	@echo "synthesis by module: $(PART) with TAPS = $*"
	@rm -rf $(@D) && mkdir -p $(@D)/rtl
	@cp $(PART_FILES) $(@D)/rtl/
	@sed -i -E 's/(localparam int TAPS = )[0-9]+;/\1$*;/' $(@D)/rtl/trk_pkg.sv
	@SYNTH_BY_MODULE=1 SYNTH_TOP=$(PART) SYNTH_FILES="$(addprefix $(@D)/rtl/,$(notdir $(PART_FILES)))" \
	  SYNTH_SDC=constraints/$(PART)/func.sdc SYNTH_BLACKBOXES= SYNTH_OUT=$(@D) \
	  SYNTH_LIBERTY="$(LIBERTY)" SYNTH_LEF="$(LEF)" \
	  $(SYNTH_RUN) >$(@D)/synth.log 2>&1 || { tail -n 30 $(@D)/synth.log; exit 1; }

$(TAPS_DIR)/taps.rst: $(foreach taps,$(TAP_COUNTS),$(TAPS_DIR)/$(taps)/by_module.v) scripts/count_cells.py
	@python3 scripts/count_cells.py --target 16000 -o $@ \
	  --sweep $(foreach taps,$(TAP_COUNTS),$(taps)=$(TAPS_DIR)/$(taps)/by_module.v) >/dev/null

taps: $(TAPS_DIR)/taps.rst
	@cat $<

# Lint, with the kit's cells as boxes
$(BUILD)/lint/cells.v: $(CELL_LIBERTY) scripts/cell_stubs.py
	@mkdir -p $(@D)
	@python3 scripts/cell_stubs.py $(CELL_LIBERTY) -o $@

lint: $(BUILD)/lint/cells.v
	@echo "lint: $(TOP)"
	@$(SYNTH_LINT) --top $(TOP) --empty-blackboxes --ours $< $(foreach model,$(SRAM_MODELS),--ours $(model)) \
	  --lists $(BUILD)/lint/ $(TOP_FILES)

# Testbench, through sign-off's own checks
bench:
	$(SIGNOFF) run signoff/$(TOP).toml -j $(THREADS) --only design,bench --out $(BUILD)/bench/$(TOP)

# Placement of one layout: folder, design, netlist, views of the level below, grade
# A top outline's layout has the outline's folder and the top's scripts and constraints.
define place_level
$(PNR_DIR)/$(1)/inputs.sha256: FORCE $(3) $(4)
	@scripts/stamp $$@ --text "$$(TOOL_VERSIONS) $(5) $(LIBERTY) $(LEF)$(if $(filter-out $(1),$(2)), $(1))" $(3) \
	  $$(wildcard constraints/$(2)/*.sdc) constraints/grades.tcl \
	  $$(wildcard flow/*.tcl flow/$(2)/*.tcl) $(4)

$(PNR_DIR)/$(1)/place.done: $(PNR_DIR)/$(1)/inputs.sha256 $(3)
	@echo "placement: $(1)"
	@rm -f $$@ && mkdir -p $$(@D)
	@NETLIST=$(3) SDC=constraints/$(2)/func.sdc OUT=$$(@D) PART_LEF=$$(PART_LEF_FOR_TOP) \
	  PART_LIB=$$(PART_LIB_FOR_TOP) TRK_GRADE=$(5) $(PNR_RUN) -log $$(@D)/place.log flow/$(2)/run_place.tcl >/dev/null \
	  || { tail -n 30 $$(@D)/place.log; exit 1; }
	@date -u >$$@
endef

# The top places against the partition's routed views, or those given, such as the placed
# partition's in continuous integration
PART_LEF_FOR_TOP ?= $(word 1,$(PART_VIEWS))
PART_LIB_FOR_TOP ?= $(word 2,$(PART_VIEWS))
TOP_PLACE_VIEWS := $(if $(filter command line,$(origin PART_LEF_FOR_TOP)),$(PART_LEF_FOR_TOP) $(PART_LIB_FOR_TOP),$(PART_VIEWS))

$(eval $(call place_level,$(PART),$(PART),$(PART_NETLIST),,$(FLOW_GRADE)))
$(eval $(call place_level,$(OUTLINE),$(TOP),$(TOP_NETLIST),$(TOP_PLACE_VIEWS),$(TOP_LAYOUT_GRADE)))

place-part: $(PNR_DIR)/$(PART)/place.done
place-top: $(PNR_DIR)/$(OUTLINE)/place.done

# Netlist of the placed partition, with the buffers that placement added
PART_PLACED_NETLIST := $(PNR_DIR)/$(PART)/5_place.v

$(PART_PLACED_NETLIST): $(PNR_DIR)/$(PART)/place.done scripts/write_netlist.tcl
	@NETLIST_LEF="$(LEF)" NETLIST_DEF=$(PART_PLACED) NETLIST_OUT=$@ \
	  $(PNR_RUN) -log $(@D)/5_place_netlist.log scripts/write_netlist.tcl >/dev/null

# Legal macros, joined supplies and whole constraints on the placed partition
check-placed: $(PNR_DIR)/$(PART)/place.done
	@echo "placed check: $(PART)"
	@mkdir -p $(CHECK_DIR)
	@CHECK_LEF="$(LEF)" CHECK_LIBERTY="$(LIBERTY)" CHECK_DEF=$(PART_PLACED) CHECK_SDC=constraints/$(PART)/func.sdc \
	  CHECK_REPORT=$(CHECK_DIR)/$(PART).txt $(PNR_RUN) -log $(CHECK_DIR)/$(PART).log scripts/check_placed.tcl >/dev/null \
	  || { grep -E "^(FAULT|Error)" $(CHECK_DIR)/$(PART).log; exit 1; }
	@grep -E "^(constraints|timing|macros|supplies|placed block check)" $(CHECK_DIR)/$(PART).log

# Floorplan and scan settings of the placed partition
check-floorplan: $(PNR_DIR)/$(PART)/place.done
	@echo "floorplan check: $(PART)"
	@mkdir -p $(CHECK_DIR)
	@LEVEL=$(PART) DEF=$(PART_PLACED) $(PNR_RUN) -log $(CHECK_DIR)/$(PART)_floorplan.log flow/check_floorplan.tcl \
	  >/dev/null || { grep -E "^(FAIL|Error)" $(CHECK_DIR)/$(PART)_floorplan.log; exit 1; }
	@grep -E "^(NOTE|[0-9]+ passed)" $(CHECK_DIR)/$(PART)_floorplan.log

# Floorplan of the placed top: outline, partitions, channel, port edges and supply taps
TOP_FLOORPLAN_DEF ?= $(TOP_PLACED)
TOP_FLOORPLAN_LEF ?= $(PART_LEF_FOR_TOP)
check-floorplan-top: $(PNR_DIR)/$(OUTLINE)/place.done
	@echo "floorplan check: $(OUTLINE)"
	@mkdir -p $(CHECK_DIR)
	@LEVEL=$(TOP) DEF=$(TOP_FLOORPLAN_DEF) PART_LEF=$(TOP_FLOORPLAN_LEF) $(PNR_RUN) \
	  -log $(CHECK_DIR)/$(OUTLINE)_floorplan.log flow/check_floorplan.tcl \
	  >/dev/null || { grep -E "^(FAIL|Error)" $(CHECK_DIR)/$(OUTLINE)_floorplan.log; exit 1; }
	@grep -E "^(NOTE|[0-9]+ passed)" $(CHECK_DIR)/$(OUTLINE)_floorplan.log

# Floorplan check of the compact derivative's placed top with its die 100.8 um wider, 3,000 um:
# this passes when the check fails on the slot, as it must
# The layout is read, never named as a prerequisite of the widened DEF, so that no layout step is
# started from the own checks' bad inputs.
WIDE_TOP_DEF := $(PNR_DIR)/organdy_trk_compact/5_place_wide.def
$(WIDE_TOP_DEF): FORCE
	@test -s $(PNR_DIR)/organdy_trk_compact/5_place.def || { echo "no layout $(PNR_DIR)/organdy_trk_compact/5_place.def"; exit 1; }
	@awk '/^DIEAREA/ { $$7 = $$7 + 100800 } { print }' $(PNR_DIR)/organdy_trk_compact/5_place.def >$@
	@grep -q "^DIEAREA ( 0 0 ) ( 3000000 2100000 )" $@ \
	  || { echo "floorplan bad input: the widened die is not 3,000 x 2,100 um"; rm -f $@; exit 1; }

check-floorplan-bad-top: $(PNR_DIR)/organdy_trk_compact/place.done
	@$(MAKE) --no-print-directory $(WIDE_TOP_DEF)
	@if $(MAKE) --no-print-directory check-floorplan-top OUTLINE=organdy_trk_compact TOP_FLOORPLAN_DEF=$(WIDE_TOP_DEF) \
	  CHECK_DIR=$(CHECK_DIR)/bad; then echo "floorplan bad input: the check passed a die of 3,000 um"; exit 1; fi
	@grep -E "^FAIL slot" $(CHECK_DIR)/bad/organdy_trk_compact_floorplan.log \
	  || { echo "floorplan bad input: the check failed, but not on the slot"; exit 1; }
	@echo "floorplan bad input: the check failed on the slot, as it should"

# Supply sources of the top's configuration against the taps of its layout
TAPS_CONFIG ?= signoff/$(OUTLINE).toml
TAPS_DEF ?= $(TOP_PLACED)
check-taps: $(PNR_DIR)/$(OUTLINE)/place.done
	python3 scripts/check_taps.py $(TAPS_CONFIG) $(TAPS_DEF)

# Equivalence of the partition's netlist with its RTL
EQUIV_DIR ?= $(BUILD)/equiv/$(PART)
PART_EQUIV_NETLIST ?= $(PART_NETLIST)

$(EQUIV_DIR)/inputs.sha256: FORCE
	@scripts/stamp $@ --text "$(TOOL_VERSIONS) $(LIBERTY)" $(PART_EQUIV_NETLIST) $(SYNTH_DIR)/$(PART)/stages \
	  $(PART_FILES) $(EQUIV_SCRIPT)

$(EQUIV_DIR)/equivalent: $(EQUIV_DIR)/inputs.sha256 $(PART_EQUIV_NETLIST)
	@rm -f $@
	@EQ_TOP=$(PART) EQ_FILES="$(PART_FILES)" EQ_BOXES="$(SRAMS)" EQ_NETLIST=$(PART_EQUIV_NETLIST) \
	  EQ_STAGES=$(SYNTH_DIR)/$(PART)/stages EQ_WORK=$(EQUIV_DIR)/run EQ_LIBERTY="$(LIBERTY)" EQ_CLOCKS=clk \
	  EQ_CONSTANTS="scan_en=0 test_mode=0" EQ_REMOVE_PORTS=scan_out $(EQUIV_RUN)
	@date -u >$@

equiv-part: $(EQUIV_DIR)/equivalent

# Equivalence of the top's netlist with its RTL, the partitions as boxes
TOP_EQUIV_DIR := $(BUILD)/equiv/$(TOP)

$(TOP_EQUIV_DIR)/inputs.sha256: FORCE
	@scripts/stamp $@ --text "$(TOOL_VERSIONS) $(LIBERTY)" $(TOP_NETLIST) $(SYNTH_DIR)/$(TOP)/stages \
	  $(TOP_FILES) $(EQUIV_SCRIPT)

$(TOP_EQUIV_DIR)/equivalent: $(TOP_EQUIV_DIR)/inputs.sha256 $(TOP_NETLIST)
	@rm -f $@
	@EQ_TOP=$(TOP) EQ_FILES="$(TOP_FILES)" EQ_BOXES="$(PART)" EQ_NETLIST=$(TOP_NETLIST) \
	  EQ_STAGES=$(SYNTH_DIR)/$(TOP)/stages EQ_WORK=$(TOP_EQUIV_DIR)/run EQ_LIBERTY="$(LIBERTY)" EQ_CLOCKS="clk pclk" \
	  EQ_CONTROL_RULE=off EQ_CONSTANTS="scan_en=0 test_mode=0" $(EQUIV_RUN)
	@date -u >$@

equiv-top: $(TOP_EQUIV_DIR)/equivalent

equiv-placed: $(PART_PLACED_NETLIST)
	@$(MAKE) --no-print-directory equiv-part PART_EQUIV_NETLIST=$(PART_PLACED_NETLIST) \
	  EQUIV_DIR=$(BUILD)/equiv/$(PART)_placed

# Constraints of every level before routing, the partition on its placement once there is one
early: early-part early-top

early-part: $(PART_NETLIST)
	$(SIGNOFF) run signoff/$(PART).toml -j $(THREADS) --early $(if $(wildcard $(PART_PLACED)),$(PART_PLACED),$(PART_NETLIST))

# The top's early run takes the partition's routed views where they exist,
# else the placed partition's slow view at every corner
PART_PLACED_VIEW := $(PNR_DIR)/$(PART)/$(PART)_placed_slow.lib
PART_EARLY_VIEWS := $(if $(wildcard $(PNR_DIR)/$(PART)/$(PART)_typ.lib),,$(if $(wildcard $(PART_PLACED_VIEW)),\
  -D part_slow_lib=$(PART_PLACED_VIEW) -D part_typical_lib=$(PART_PLACED_VIEW) -D part_fast_lib=$(PART_PLACED_VIEW)))

early-top: $(TOP_NETLIST)
	$(SIGNOFF) run signoff/$(TOP).toml -j $(THREADS) --early $(TOP_NETLIST) $(PART_EARLY_VIEWS)

# Continuous integration
ci:
	@bash scripts/ci.sh

clean:
	rm -rf $(SYNTH_DIR) $(CHECK_DIR) $(BUILD)/equiv $(BUILD)/bench $(BUILD)/lint $(BUILD)/ci

FORCE:

# The metal-only change that eco/ holds, if any: a patch beside eco.mk
ECO_PATCH := $(wildcard eco/*.patch)

# Every level from its sources to GDS and whole sign-off runs, the project's own
# checks on the final netlists, and the views. The partition's two grades run
# side by side; then both outlines of the top are laid out side by side, and
# the base outline's two grades and the derivative are judged side by side.
# The own checks of each outline run side by side (those that read the clock
# of the base outline at both grades), each to its log. When eco/ holds a
# change, the ECO of the base outline, its runs and its own checks come before
# the views, which are then those of the layout after the ECO.
signoff:
	@$(MAKE) --no-print-directory signoff-part
	@$(MAKE) --no-print-directory layouts-top
	@$(MAKE) --no-print-directory signoff-tops
ifneq ($(ECO_PATCH),)
	@$(MAKE) --no-print-directory signoff-eco-part
	@$(MAKE) --no-print-directory signoff-eco
endif
	@$(MAKE) --no-print-directory own-checks-outlines
ifneq ($(ECO_PATCH),)
	@$(MAKE) --no-print-directory eco-checks
else
	@echo "ECO: eco/ holds no change, so no ECO stage runs and the views are the base outline's own layout's"
endif
	@$(MAKE) --no-print-directory views-outlines

# Both outlines' layouts to filled GDS, side by side, each to its log
# The partition's views come first, once: its rules stand in an include below, so they are named
# in the recipe, which make reads when it runs.
layouts-top:
	@$(MAKE) --no-print-directory $(PART_VIEWS_DONE)
	@mkdir -p $(PNR_DIR)
	@status=0; \
	for outline in $(OUTLINES); do \
	  $(MAKE) --no-print-directory OUTLINE=$$outline gds-top >$(PNR_DIR)/$$outline.make.log 2>&1 & \
	done; \
	for outline in $(OUTLINES); do wait -n || status=1; done; \
	for outline in $(OUTLINES); do echo "=== layout $$outline"; cat $(PNR_DIR)/$$outline.make.log; done; \
	exit $$status

# Every configuration of both outlines, side by side
TOP_CONFIGS := $(foreach outline,$(OUTLINES),$(call grade_configs,$(outline),$(call outline_figure,$(outline),grades)))
signoff-tops:
	@$(call signoff_configs,$(TOP_CONFIGS),$(SIGNOFF_TOP_THREADS))

# Own checks of both outlines side by side, each to its log
own-checks-outlines:
	@mkdir -p $(BUILD)
	@status=0; \
	for outline in $(OUTLINES); do \
	  { mine=0; $(MAKE) --no-print-directory OUTLINE=$$outline own-checks || mine=1; \
	    if [ "$$(printf 'source flow/outlines.tcl\nputs [::trk_outline::figure %s grades]\n' $$outline | tclsh)" != base ]; then \
	      $(MAKE) --no-print-directory OUTLINE=$$outline own-checks-grade || mine=1; \
	    fi; exit $$mine; } >$(BUILD)/own_checks_$$outline.log 2>&1 & \
	done; \
	for outline in $(OUTLINES); do wait -n || status=1; done; \
	for outline in $(OUTLINES); do echo "=== own checks $$outline"; cat $(BUILD)/own_checks_$$outline.log; done; \
	exit $$status

# Views of the partition and of both outlines
views-outlines:
	@for outline in $(OUTLINES); do $(MAKE) --no-print-directory OUTLINE=$$outline views || exit 1; done

# The ECO belongs to the base outline; the derivative has no ECO configuration
ifneq ($(ECO_PATCH),)
ifeq ($(OUTLINE),$(TOP))
VIEWS_TOP_LAYOUT ?= $(BUILD)/eco/pnr
VIEWS_TOP_SIGNOFF ?= $(BUILD)/signoff/$(TOP)_eco
endif
endif

# Layout after placement, views for integration, and the project's own checks
include flow/trk_part.mk flow/organdy_trk.mk flow/views.mk tests/checks.mk

# The ECO's rules, when eco/ holds a change, except in the patched copy that they write
ifneq ($(ECO_PATCH),)
ifeq ($(wildcard .eco_copy),)
include eco/eco.mk
endif
endif

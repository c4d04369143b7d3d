# The project's own checks of the final netlists

include tools/sim.mk

# Speed grade of the checks that read the clock, each grade's results and sign-off runs apart
GRADE ?= base
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) names no speed grade, one of $(GRADES))
endif
GRADE_SUFFIX := $(if $(filter base,$(GRADE)),,_$(GRADE))
CHECK_PERIOD_NS = $(call grade_figure,$(GRADE),period)
# The outline's checks stand apart: the base outline's in build/own, the derivative's in build/own_compact
ifeq ($(filter $(GRADE),$(TOP_GRADES)),)
$(error GRADE=$(GRADE) is not offered for the outline $(OUTLINE), which has $(TOP_GRADES))
endif
OUTLINE_SUFFIX := $(patsubst $(TOP)%,%,$(OUTLINE))
OWN_DIR ?= $(BUILD)/own$(OUTLINE_SUFFIX)$(GRADE_SUFFIX)
SIGNOFF_TOP_RUN ?= $(BUILD)/signoff/$(OUTLINE)$(GRADE_SUFFIX)
SIGNOFF_PART_RUN ?= $(BUILD)/signoff/$(PART)$(GRADE_SUFFIX)
PLACED_DIR := $(BUILD)/own$(OUTLINE_SUFFIX)/placed
STA ?= sta
OPENROAD ?= openroad -no_init -no_splash -exit
SEED ?= 1

# Final netlists and parasitics of both levels, or placed ones until routing is done
TOP_LAYOUT := $(PNR_DIR)/$(OUTLINE)
PART_LAYOUT := $(PNR_DIR)/$(PART)
CHECK_TOP_NETLIST ?= $(if $(wildcard $(TOP_LAYOUT)/final.v),$(TOP_LAYOUT)/final.v,$(PLACED_DIR)/$(TOP).v)
CHECK_PART_NETLIST ?= $(if $(wildcard $(PART_LAYOUT)/final.v),$(PART_LAYOUT)/final.v,$(PLACED_DIR)/$(PART).v)
CHECK_TOP_SPEF ?= $(if $(wildcard $(TOP_LAYOUT)/final.spef),$(TOP_LAYOUT)/final.spef,$(PLACED_DIR)/$(TOP).spef)
CHECK_PART_SPEF ?= $(if $(wildcard $(PART_LAYOUT)/final.spef),$(PART_LAYOUT)/final.spef,$(PLACED_DIR)/$(PART).spef)
CHECK_TOP_DEF ?= $(firstword $(wildcard $(TOP_LAYOUT)/final.def) $(TOP_LAYOUT)/5_place.def)
CHECK_PART_DEF ?= $(firstword $(wildcard $(PART_LAYOUT)/final.def) $(PART_LAYOUT)/5_place.def)
CHECK_TOP_CHAINS ?= $(TOP_LAYOUT)/scan_chains.txt
CHECK_PART_CHAINS ?= $(PART_LAYOUT)/scan_chains.txt
CHECK_PART_LEF ?= $(PART_LAYOUT)/$(PART).lef
CHECK_PART_LIB_SLOW ?= $(PART_LAYOUT)/$(PART)_slow.lib
CHECK_PART_LIB_TYPICAL ?= $(PART_LAYOUT)/$(PART)_typ.lib
CHECK_PART_LIB_FAST ?= $(PART_LAYOUT)/$(PART)_fast.lib
CHECK_SDC_DIR ?= constraints/$(TOP)
CHECK_MODES ?= func trk_off shift
# A register's clock may arrive at most 500 ps from its clock's mean, the sign-off bound in a design with macros
CHECK_SKEW_LIMIT_NS ?= 0.5
POWER_CASE ?= tests/cases/power.case

# Parasitics by corner: sign-off's extraction of each corner once the level is routed and signed
# off, else the layout's own at every corner. Parasitics given on the command line stand at all.
# A grade without its own sign-off run takes the base grade's extraction, since both grades share
# one layout.
CORNERS := slow typical fast
SIGNOFF_SPEF_slow := slow_1p08V_125C
SIGNOFF_SPEF_typical := typ_1p20V_25C
SIGNOFF_SPEF_fast := fast_1p32V_m40C
check_spef = $(if $(filter command line,$(origin $(1))),$($(1)),$(or $(and $(wildcard $(PNR_DIR)/$(2)/final.v),\
  $(firstword $(wildcard $(3)/parasitics/$(SIGNOFF_SPEF_$(4)).spef \
  $(BUILD)/signoff/$(2)/parasitics/$(SIGNOFF_SPEF_$(4)).spef))),$($(1))))
$(foreach corner,$(CORNERS),\
  $(eval CHECK_TOP_SPEF_$(corner) ?= $$(call check_spef,CHECK_TOP_SPEF,$(OUTLINE),$(SIGNOFF_TOP_RUN),$(corner)))\
  $(eval CHECK_PART_SPEF_$(corner) ?= $$(call check_spef,CHECK_PART_SPEF,$(PART),$(SIGNOFF_PART_RUN),$(corner))))

# Both levels' parasitics in one file a corner, for the flat runs
# A corner with the slow corner's files shares its merged file.
flat_spef = $(if $(and $(filter $(CHECK_TOP_SPEF_slow),$(CHECK_TOP_SPEF_$(1))),\
  $(filter $(CHECK_PART_SPEF_slow),$(CHECK_PART_SPEF_$(1)))),$(OWN_DIR)/merged/flat_slow.spef,$(OWN_DIR)/merged/flat_$(1).spef)
$(foreach corner,$(CORNERS),$(eval FLAT_SPEF_$(corner) := $$(call flat_spef,$(corner))))
FLAT_SPEFS := $(sort $(foreach corner,$(CORNERS),$(FLAT_SPEF_$(corner))))
SPEF_INPUTS := $(sort $(foreach corner,$(CORNERS),$(CHECK_TOP_SPEF_$(corner)) $(CHECK_PART_SPEF_$(corner))))

# Parasitics estimated from placement stand before routing, with ideal clocks
CHECK_ESTIMATED := $(if $(filter $(PLACED_DIR)/%,$(CHECK_TOP_SPEF) $(CHECK_PART_SPEF)),1,0)
CHECK_CLOCK_TREE ?= $(if $(filter $(PLACED_DIR)/%,$(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST)),0,1)

define own_inputs
@echo "$(1): top $(CHECK_TOP_NETLIST), partition $(CHECK_PART_NETLIST)"
@$(if $(filter $(PLACED_DIR)/%,$(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST)),echo "$(1): note: the placed netlist stands in for the final one",true)
endef

.PHONY: own-checks own-checks-grade own-bad-inputs check-spares check-clamps sim-power-cycle sim-switch-deadline \
  sim-reset sim-scan timing-flat check-skew power-report \
  $(foreach mode,$(CHECK_MODES),timing-flat-$(mode))

own-checks:
	@status=0; \
	for target in check-clamps sim-power-cycle sim-switch-deadline sim-reset sim-scan timing-flat check-skew check-spares \
	  check-taps check-floorplan-top power-report power-modes; do \
	  echo "=== $$target"; \
	  $(MAKE) --no-print-directory $$target || { status=1; echo "--- $$target: FAILED"; }; \
	done; \
	if [ $$status = 0 ]; then echo "own checks PASS"; else echo "own checks FAIL"; fi; \
	exit $$status

# The checks that read the clock, again at the faster grade
GRADE_CHECKS ?= timing-flat check-skew sim-power-cycle sim-switch-deadline power-modes
CHECK_GRADE ?= g128
own-checks-grade:
	@status=0; \
	for target in $(GRADE_CHECKS); do \
	  echo "=== $$target at grade $(CHECK_GRADE)"; \
	  $(MAKE) --no-print-directory $$target GRADE=$(CHECK_GRADE) || { status=1; echo "--- $$target: FAILED"; }; \
	done; \
	if [ $$status = 0 ]; then echo "own checks at grade $(CHECK_GRADE) PASS"; \
	else echo "own checks at grade $(CHECK_GRADE) FAIL"; fi; \
	exit $$status

# Placed netlists and estimated parasitics
$(PLACED_DIR)/$(TOP).v: $(TOP_LAYOUT)/5_place.def $(CHECK_PART_LEF)
	@mkdir -p $(@D)
	@NETLIST_LEF="$(LEF) $(CHECK_PART_LEF)" NETLIST_DEF=$< NETLIST_OUT=$@ \
	  $(OPENROAD) scripts/write_netlist.tcl >$(@D)/$(TOP)_netlist.log 2>&1 || { tail -n 20 $(@D)/$(TOP)_netlist.log; exit 1; }

$(PLACED_DIR)/$(PART).v: $(PART_LAYOUT)/5_place.def
	@mkdir -p $(@D)
	@NETLIST_LEF="$(LEF)" NETLIST_DEF=$< NETLIST_OUT=$@ \
	  $(OPENROAD) scripts/write_netlist.tcl >$(@D)/$(PART)_netlist.log 2>&1 || { tail -n 20 $(@D)/$(PART)_netlist.log; exit 1; }

$(PLACED_DIR)/$(TOP).spef: $(TOP_LAYOUT)/5_place.def $(CHECK_PART_LEF) $(CHECK_PART_LIB_SLOW)
	@mkdir -p $(@D)
	@LEVEL=$(TOP) DEF=$< SPEF=$@ EXTRA_LEF=$(CHECK_PART_LEF) EXTRA_LIB=$(CHECK_PART_LIB_SLOW) \
	  $(OPENROAD) tests/estimate_spef.tcl >$(@D)/$(TOP)_spef.log 2>&1 || { tail -n 20 $(@D)/$(TOP)_spef.log; exit 1; }

$(PLACED_DIR)/$(PART).spef: $(PART_LAYOUT)/5_place.def
	@mkdir -p $(@D)
	@LEVEL=$(PART) DEF=$< SPEF=$@ $(OPENROAD) tests/estimate_spef.tcl >$(@D)/$(PART)_spef.log 2>&1 \
	  || { tail -n 20 $(@D)/$(PART)_spef.log; exit 1; }

# Merge again whenever the files named, or their contents, change
.PRECIOUS: $(OWN_DIR)/merged/flat_%.inputs
$(OWN_DIR)/merged/flat_%.inputs: FORCE
	@scripts/stamp $@ --text "$(CHECK_TOP_SPEF_$*) $(CHECK_PART_SPEF_$*)" $(CHECK_TOP_SPEF_$*) $(CHECK_PART_SPEF_$*)

$(OWN_DIR)/merged/flat_%.spef: $(OWN_DIR)/merged/flat_%.inputs tests/merge_spef.py
	@test -s $(CHECK_TOP_SPEF_$*) && test -s $(CHECK_PART_SPEF_$*) \
	  || { echo "no parasitics $(CHECK_TOP_SPEF_$*) $(CHECK_PART_SPEF_$*)"; exit 1; }
	@python3 tests/merge_spef.py $(CHECK_TOP_SPEF_$*) $(CHECK_PART_SPEF_$*) -o $@

# Spare groups whole at both levels, and near every logic cell
# The partition's bounds are its farthest logic cell of release 1.3 with some room, by the
# south-west SRAM, and the least share of the spare check. The top's are the outline's outcome,
# its least share of the logic cells and its reach (flow/outlines.tcl).
CHECK_SPARE_REACH_$(PART) ?= 300
CHECK_SPARE_SHARE_$(PART) ?= 1.5
CHECK_SPARE_REACH_$(TOP) ?= $(call outline_figure,$(OUTLINE),spare_reach)
CHECK_SPARE_SHARE_$(TOP) ?= $(call outline_figure,$(OUTLINE),spare_share)
check-spares: $(CHECK_TOP_DEF) $(CHECK_PART_DEF)
	@mkdir -p $(OWN_DIR)/spares
	@test -n "$(CHECK_SPARE_REACH_$(TOP))" && test -n "$(CHECK_SPARE_SHARE_$(TOP))" \
	  || { echo "spare cells FAIL: no spare reach or share for $(OUTLINE)"; exit 1; }
	@status=0; \
	python3 scripts/spare_cells.py $(CHECK_PART_DEF) --level $(PART) --reach $(CHECK_SPARE_REACH_$(PART)) \
	  --share $(CHECK_SPARE_SHARE_$(PART)) >$(OWN_DIR)/spares/$(PART).log 2>&1 || status=1; \
	python3 scripts/spare_cells.py $(CHECK_TOP_DEF) --level $(OUTLINE) --reach $(CHECK_SPARE_REACH_$(TOP)) \
	  --share $(CHECK_SPARE_SHARE_$(TOP)) >$(OWN_DIR)/spares/$(TOP).log 2>&1 || status=1; \
	grep -hvE " group +[0-9]+ at " $(OWN_DIR)/spares/$(PART).log $(OWN_DIR)/spares/$(TOP).log; \
	if [ $$status = 0 ]; then echo "spare cells PASS"; else echo "spare cells FAIL"; fi; \
	exit $$status

# Power of both levels by kind, unit, clock gate and SRAM access, from their sign-off runs
# Another outline than the base one is given beside the base outline's run of the same grade,
# by kind and by unit with its repeaters.
POWER_RUNS ?= $(BUILD)/signoff
POWER_BASE_RUN ?= $(TOP)$(GRADE_SUFFIX)
comma := ,
power-report:
	@mkdir -p $(OWN_DIR)/power
	@status=0; \
	for run in $(notdir $(SIGNOFF_PART_RUN) $(SIGNOFF_TOP_RUN)); do \
	  python3 scripts/power_report.py $(POWER_RUNS)/$$run --part $(POWER_RUNS)/$(notdir $(SIGNOFF_PART_RUN)) \
	    --out $(OWN_DIR)/power || status=1; \
	done; \
	$(if $(filter-out $(TOP),$(OUTLINE)),\
	mkdir -p $(OWN_DIR)/power/base; \
	python3 scripts/power_report.py $(POWER_RUNS)/$(POWER_BASE_RUN) --part $(POWER_RUNS)/$(notdir $(SIGNOFF_PART_RUN)) \
	  --out $(OWN_DIR)/power/base || status=1; \
	python3 scripts/power_beside.py $(OWN_DIR)/power/base/$(TOP).csv $(OWN_DIR)/power/$(TOP).csv \
	  --names $(TOP)$(comma)$(OUTLINE) -o $(OWN_DIR)/power/beside.rst || status=1;) \
	exit $$status

# Every partition output through one clamp and nothing else
check-clamps: $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST)
	$(call own_inputs,clamp check)
	@python3 tests/clamp_check.py $(CHECK_TOP_NETLIST) --part $(CHECK_PART_NETLIST)

# Power cycles during traffic, the partitions' outputs and state unknown while VDD_TRK is down
# PART_RTL=1 puts the partition's RTL in place of its netlist, and then only its SRAM words are made unknown.
sim-power-cycle: $(CHECK_TOP_NETLIST) $(if $(PART_RTL),,$(CHECK_PART_NETLIST))
	$(call own_inputs,power-cycle simulation)
	@test -n "$(call grade_figure,$(GRADE),period)" || { echo "power-cycle simulation FAIL: no clk period for grade $(GRADE)"; exit 1; }
	@mkdir -p $(OWN_DIR)/power_cycle
	@python3 tests/register_probe.py $(CHECK_TOP_NETLIST) $(OWN_DIR)/power_cycle/register_probe.sv \
	  --path power_cycle_tb.dut
	@python3 tests/partition_state.py $(CHECK_TOP_NETLIST) $(OWN_DIR)/power_cycle/partition_state.sv \
	  --path power_cycle_tb.dut $(if $(PART_RTL),--rtl,--part $(CHECK_PART_NETLIST))
	@python3 tests/run_sim.py --simulator '$(SIM_FOUR_STATE)' --name "power-cycle simulation" --seed $(SEED) \
	  --top power_cycle_tb --bench $(OWN_DIR)/power_cycle/register_probe.sv $(OWN_DIR)/power_cycle/partition_state.sv \
	  tests/power_cycle_tb.sv \
	  --netlist $(CHECK_TOP_NETLIST) $(if $(PART_RTL),--part-rtl,$(CHECK_PART_NETLIST)) \
	  --work $(OWN_DIR)/power_cycle --pass-line "power-cycle simulation PASS" +case=$(POWER_CASE) \
	  +period_ns=$(call grade_figure,$(GRADE),period)

# Power-up against the sequencer's wait, with a load switch that takes a set time
# The RTL's deadline is PWR_TIMEOUT x 16 - 5 cycles from the request: 511.96 us at g128 and 568.81 us at base.
# Power-good rises about 1 us either side of it, some 100 cycles. The delays at g128 are kept off whole
# half microseconds, which are whole numbers of clk periods and would put power-good on a clk edge.
SWITCH_EARLY_US_base := 568
SWITCH_LATE_US_base := 570
SWITCH_EARLY_US_g128 := 511.1
SWITCH_LATE_US_g128 := 512.9
SWITCH_EARLY_US ?= $(SWITCH_EARLY_US_$(GRADE))
SWITCH_LATE_US ?= $(SWITCH_LATE_US_$(GRADE))
SWITCH_DIR ?= $(OWN_DIR)/switch_deadline
SWITCH_RUN = python3 tests/run_sim.py --simulator '$(SIM_FOUR_STATE)' --name "load switch deadline simulation $(1)" \
  --seed $(SEED) --top switch_deadline_tb --bench tests/switch_deadline_tb.sv --netlist $(TOP_FILES) \
  --work $(SWITCH_DIR)/$(1) --pass-line "load switch deadline simulation PASS" \
  +period_ns=$(call grade_figure,$(GRADE),period) +switch_on_us=$(2) +expect=$(3) >$(SWITCH_DIR)/$(1).out 2>&1

sim-switch-deadline:
	@echo "load switch deadline simulation: grade $(GRADE), power-good at $(SWITCH_EARLY_US) and $(SWITCH_LATE_US) us"
	@test -n "$(call grade_figure,$(GRADE),period)" || { echo "load switch deadline simulation FAIL: no clk period for grade $(GRADE)"; exit 1; }
	@test -n "$(SWITCH_EARLY_US)" && test -n "$(SWITCH_LATE_US)" \
	  || { echo "load switch deadline simulation FAIL: no switch delays for grade $(GRADE)"; exit 1; }
	@mkdir -p $(SWITCH_DIR)
	@status=0; \
	$(call SWITCH_RUN,early,$(SWITCH_EARLY_US),up) & $(call SWITCH_RUN,late,$(SWITCH_LATE_US),timeout) & \
	for run in 1 2; do wait -n || status=1; done; \
	for run in early late; do grep -E "^(load switch|FAULT|Error)" $(SWITCH_DIR)/$$run.out || true; done; \
	if [ $$status = 0 ]; then echo "load switch deadline PASS"; else echo "load switch deadline FAIL"; fi; \
	exit $$status

# Both resets from an unknown start
sim-reset: $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST)
	$(call own_inputs,reset simulation)
	@python3 tests/run_sim.py --simulator '$(SIM_FOUR_STATE)' --name "reset simulation" --seed $(SEED) \
	  --top reset_tb --bench tests/reset_tb.sv --netlist $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST) \
	  --work $(OWN_DIR)/reset --pass-line "reset simulation PASS"

# Chains traced in the netlists, compared with the layout's order files, then shifted
sim-scan: $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST)
	$(call own_inputs,scan shift simulation)
	@python3 tests/scan_chains.py $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST) --top-order $(CHECK_TOP_CHAINS) \
	  --part-order $(CHECK_PART_CHAINS) --json $(OWN_DIR)/scan/chains.json
	@python3 tests/run_sim.py --simulator '$(SIM_FOUR_STATE)' --name "scan shift simulation" --seed $(SEED) \
	  --top scan_shift_tb --bench tests/scan_shift_tb.sv --netlist $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST) \
	  --work $(OWN_DIR)/scan --pass-line "scan shift simulation PASS" $$(cat $(OWN_DIR)/scan/chains.plusargs)

# Setup and hold across the hierarchy, every mode at every corner
define timing_mode
timing-flat-$(1): $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST) $(SPEF_INPUTS) $(FLAT_SPEFS)
	$$(call own_inputs,flat timing $(1))
	@mkdir -p $(OWN_DIR)/timing/$(1)
	@status=0; \
	  TRK_GRADE=$(GRADE) LEVEL=flat MODE=$(1) SDC=$(CHECK_SDC_DIR)/$(1).sdc TOP_NETLIST=$(CHECK_TOP_NETLIST) \
	  PART_NETLIST=$(CHECK_PART_NETLIST) FLAT_SPEF_SLOW=$(FLAT_SPEF_slow) FLAT_SPEF_TYPICAL=$(FLAT_SPEF_typical) \
	  FLAT_SPEF_FAST=$(FLAT_SPEF_fast) SPEF_ESTIMATED=$(CHECK_ESTIMATED) CLOCK_TREE=$(CHECK_CLOCK_TREE) REPORT_DIR=$(OWN_DIR)/timing/$(1) \
	  $(STA) -no_init -exit tests/flat_timing.tcl >$(OWN_DIR)/timing/$(1)/timing.log 2>&1 || status=$$$$?; \
	  grep -E "^(flat timing|FAULT|Error)" $(OWN_DIR)/timing/$(1)/timing.log | sed "s/^/$(GRADE): /" || true; \
	  grep -q "^flat timing $(1) PASS" $(OWN_DIR)/timing/$(1)/timing.log && [ $$$$status = 0 ]
endef
$(foreach mode,$(CHECK_MODES),$(eval $(call timing_mode,$(mode))))

# The modes run side by side, each timer on one thread
timing-flat: $(SPEF_INPUTS) $(FLAT_SPEFS)
	@mkdir -p $(OWN_DIR)
	@status=0; \
	for mode in $(CHECK_MODES); do \
	  $(MAKE) --no-print-directory timing-flat-$$mode >$(OWN_DIR)/timing_$$mode.out 2>&1 & \
	done; \
	for mode in $(CHECK_MODES); do wait -n || status=1; done; \
	for mode in $(CHECK_MODES); do cat $(OWN_DIR)/timing_$$mode.out; done; \
	if [ $$status = 0 ]; then echo "flat timing at grade $(GRADE) PASS"; else echo "flat timing at grade $(GRADE) FAIL"; fi; \
	exit $$status

# Outline, utilization, clock skew and insertion delay of each level and flat
# The top's outline is held to its aim in flow/outlines.tcl: an aspect ratio or a slot.
CHECK_TOP_AIM_WORDS := $(call outline_figure,$(OUTLINE),aim)
CHECK_TOP_AIM = $(if $(filter aspect,$(word 1,$(CHECK_TOP_AIM_WORDS))),\
  ASPECT=$(word 2,$(CHECK_TOP_AIM_WORDS)) ASPECT_TOLERANCE=$(word 3,$(CHECK_TOP_AIM_WORDS)),\
  $(if $(filter slot,$(word 1,$(CHECK_TOP_AIM_WORDS))),SLOT=$(word 2,$(CHECK_TOP_AIM_WORDS))x$(word 3,$(CHECK_TOP_AIM_WORDS)),\
  $(error no aim for the outline $(OUTLINE) in flow/outlines.tcl)))
corner_key = TOP_SPEF_$(call upper,$(1))=$(CHECK_TOP_SPEF_$(1)) PART_SPEF_$(call upper,$(1))=$(CHECK_PART_SPEF_$(1)) \
  FLAT_SPEF_$(call upper,$(1))=$(FLAT_SPEF_$(1)) PART_LIB_$(call upper,$(1))=$(CHECK_PART_LIB_$(call upper,$(1)))
upper = $(patsubst slow,SLOW,$(patsubst typical,TYPICAL,$(patsubst fast,FAST,$(1))))
SKEW_RUN = TRK_GRADE=$(GRADE) LEVEL=$(1) MODE=func SDC=constraints/$(if $(filter $(PART),$(1)),$(PART),$(TOP))/func.sdc \
  TOP_NETLIST=$(CHECK_TOP_NETLIST) PART_NETLIST=$(CHECK_PART_NETLIST) \
  $(foreach corner,$(CORNERS),$(call corner_key,$(corner))) \
  SPEF_ESTIMATED=$(CHECK_ESTIMATED) CLOCK_TREE=$(CHECK_CLOCK_TREE) JUDGE_SLACK=0 \
  SKEW_LIMIT_NS=$(if $(filter 1,$(CHECK_CLOCK_TREE)),$(CHECK_SKEW_LIMIT_NS)) REPORT_DIR=$(OWN_DIR)/skew/$(1) \
  $(STA) -no_init -exit tests/flat_timing.tcl >$(OWN_DIR)/skew/$(1).log 2>&1

check-skew: $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST) $(SPEF_INPUTS) $(FLAT_SPEFS)
	$(call own_inputs,clock skew)
	@mkdir -p $(OWN_DIR)/skew
	@status=0; \
	LEVEL=$(PART) DEF=$(CHECK_PART_DEF) ASPECT=1.2 ASPECT_TOLERANCE=0.05 UTILIZATION=0.52 \
	  UTILIZATION_TOLERANCE=0.02 $(OPENROAD) tests/layout_figures.tcl >$(OWN_DIR)/skew/$(PART)_layout.log 2>&1 \
	  || status=1; \
	LEVEL=$(TOP) DEF=$(CHECK_TOP_DEF) EXTRA_LEF=$(CHECK_PART_LEF) $(CHECK_TOP_AIM) \
	  $(OPENROAD) tests/layout_figures.tcl >$(OWN_DIR)/skew/$(TOP)_layout.log 2>&1 || status=1; \
	grep -hE "^(layout figures|FAULT|Error)" $(OWN_DIR)/skew/$(PART)_layout.log $(OWN_DIR)/skew/$(TOP)_layout.log || true; \
	$(call SKEW_RUN,$(PART)) & $(call SKEW_RUN,$(TOP)) & $(call SKEW_RUN,flat) & \
	for level in 1 2 3; do wait -n || status=1; done; \
	$(if $(filter 0,$(CHECK_CLOCK_TREE)),echo "clock skew: note: skew and latency are of ideal clocks before the clock tree";) \
	for level in $(PART) $(TOP) flat; do \
	  { grep -E "clock .*(skew|latency|registers)|^FAULT|^Error|inputs missing" $(OWN_DIR)/skew/$$level.log || true; } \
	    | sed "s/^/$$level: /"; \
	done; \
	if [ $$status = 0 ]; then echo "clock skew and layout figures at grade $(GRADE) PASS"; \
	else echo "clock skew and layout figures at grade $(GRADE) FAIL"; fi; \
	exit $$status

# Power by mode and rail at the typical corner, from activity simulated on the final netlists
POWER_DIR ?= $(OWN_DIR)/power_modes
POWER_MODES ?= func trk_off trk_off_idle shift
POWER_THREADS ?= 3
POWER_MODE_CASE ?= tests/cases/workload.case
POWER_TOP_NETLIST ?= $(TOP_LAYOUT)/final.v
POWER_PART_NETLIST ?= $(PART_LAYOUT)/final.v
# Sign-off runs of the grade, whose parasitics and power figures the modes take
POWER_SIGNOFF_TOP ?= $(SIGNOFF_TOP_RUN)
POWER_SIGNOFF_PART ?= $(SIGNOFF_PART_RUN)
POWER_TOP_SPEF ?= $(firstword $(wildcard $(SIGNOFF_TOP_RUN)/parasitics/typ_1p20V_25C.spef) \
  $(BUILD)/signoff/$(OUTLINE)/parasitics/typ_1p20V_25C.spef)
POWER_PART_SPEF ?= $(firstword $(wildcard $(SIGNOFF_PART_RUN)/parasitics/typ_1p20V_25C.spef) \
  $(BUILD)/signoff/$(PART)/parasitics/typ_1p20V_25C.spef)
POWER_PERIOD = $(CHECK_PERIOD_NS)
POWER_SCOPE := power_mode_tb/dut
POWER_BENCH := tb/organdy_trk_tb_pkg.sv tb/RM_IHPSG13_1P_512x64_c2_bm_bist.sv tb/RM_IHPSG13_1P_256x32_c2_bm_bist.sv \
  tests/power_mode_tb.sv
POWER_SDC_func := $(CHECK_SDC_DIR)/func.sdc
POWER_SDC_trk_off := $(CHECK_SDC_DIR)/trk_off.sdc
POWER_SDC_trk_off_idle := $(CHECK_SDC_DIR)/trk_off.sdc
POWER_SDC_shift := $(CHECK_SDC_DIR)/shift.sdc
# Window start in ns, once the mode has settled: the sequencer reaches OFF near 6 us, and the shift
# window starts after 2,500 tester cycles, past the 1,833 of the longest chain, off the clock edges.
POWER_FROM_func ?= 20000
POWER_FROM_trk_off ?= 20000
POWER_FROM_trk_off_idle ?= 20000
POWER_FROM_shift ?= 100010
# Window length in ns of the modes without traffic; the others run to the end of the case
POWER_LENGTH_trk_off_idle ?= 200000
POWER_LENGTH_shift ?= 400000

.PHONY: power-modes power-modes-all $(foreach mode,$(POWER_MODES),power-mode-$(mode))

power-modes:
	@echo "power modes: grade $(GRADE), clk $(POWER_PERIOD) ns, results in $(POWER_DIR)"
	@start=$$(date +%s); status=0; \
	$(MAKE) --no-print-directory power-modes-all THREADS=$(POWER_THREADS) || status=1; \
	echo "power modes: $$(( $$(date +%s) - start )) s in all, $(POWER_THREADS) threads"; \
	exit $$status

power-modes-all:
	@status=0; \
	for mode in $(POWER_MODES); do \
	  echo "=== power mode $$mode"; \
	  start=$$(date +%s); \
	  $(MAKE) --no-print-directory power-mode-$$mode || { status=1; echo "--- power mode $$mode: FAILED"; }; \
	  echo "--- power mode $$mode: $$(( $$(date +%s) - start )) s"; \
	done; \
	echo "=== power by mode and rail"; \
	python3 tests/power_table.py --dir $(POWER_DIR) --modes $(POWER_MODES) --period-ns $(POWER_PERIOD) \
	  --signoff-top $(POWER_SIGNOFF_TOP)/report.json --signoff-part $(POWER_SIGNOFF_PART)/report.json \
	  || status=1; \
	exit $$status

# One mode: simulation with its activity, the activity moved onto the cell pins, then power by rail
define power_mode
power-mode-$(1):
	@echo "power mode $(1): grade $(GRADE), top $(POWER_TOP_NETLIST), partition $(POWER_PART_NETLIST)"
	@rm -rf $(POWER_DIR)/$(1) && mkdir -p $(POWER_DIR)/$(1)
	@test -n "$(POWER_PERIOD)" || { echo "power mode $(1) FAIL: no clk period for grade $(GRADE)"; exit 1; }
	@missing=0; \
	for file in $(POWER_TOP_NETLIST) $(POWER_PART_NETLIST) $(POWER_TOP_SPEF) $(POWER_PART_SPEF) $(POWER_SDC_$(1)) \
	  $(POWER_MODE_CASE); do \
	  test -s $$$$file || { echo "power mode $(1): missing $$$$file"; missing=1; }; \
	done; \
	if [ $$$$missing = 1 ]; then echo "power mode $(1) FAIL: inputs missing"; exit 1; fi
	@python3 tests/run_sim.py --simulator '$(SIM_ACTIVITY)' --name "power mode simulation $(1)" --seed $(SEED) \
	  --top power_mode_tb --bench-srams --bench $(POWER_BENCH) --netlist $(POWER_TOP_NETLIST) $(POWER_PART_NETLIST) \
	  --work $(POWER_DIR)/$(1) --pass-line "power mode simulation $(1) PASS" \
	  --activity $(POWER_DIR)/$(1)/nets.saif --activity-scope $(subst /,.,$(POWER_SCOPE)) \
	  --activity-from-ns $(POWER_FROM_$(1)) +mode=$(1) +case=$(POWER_MODE_CASE) +window_from_ns=$(POWER_FROM_$(1)) \
	  $(if $(POWER_LENGTH_$(1)),+window_ns=$(POWER_LENGTH_$(1))) +period_ns=$(POWER_PERIOD)
	@python3 tests/saif_pins.py $(POWER_DIR)/$(1)/nets.saif --top $(POWER_TOP_NETLIST) --part $(POWER_PART_NETLIST) \
	  --scope $(POWER_SCOPE) -o $(POWER_DIR)/$(1)/pins.saif
	@status=0; \
	TRK_GRADE=$(GRADE) MODE=$(1) REPORT_DIR=$(POWER_DIR)/$(1) TOP_NETLIST=$(POWER_TOP_NETLIST) PART_NETLIST=$(POWER_PART_NETLIST) \
	  TOP_SPEF=$(POWER_TOP_SPEF) PART_SPEF=$(POWER_PART_SPEF) SDC=$(POWER_SDC_$(1)) \
	  ACTIVITY=$(POWER_DIR)/$(1)/pins.saif SCOPE=$(POWER_SCOPE) \
	  $(PNR_RUN) -log $(POWER_DIR)/$(1)/power.log tests/mode_power.tcl >/dev/null 2>&1 || status=$$$$?; \
	grep -E "^(mode power|FAULT|Error)" $(POWER_DIR)/$(1)/power.log || true; \
	grep -q "^mode power $(1) PASS" $(POWER_DIR)/$(1)/power.log && [ $$$$status = 0 ]
endef
$(foreach mode,$(POWER_MODES),$(eval $(call power_mode,$(mode))))

# Each check on an input it must reject
# The runs on bad inputs get OWN_BAD, so that a bad netlist is never rebuilt from itself.
BAD_DIR := $(OWN_DIR)/bad

ifndef OWN_BAD

$(BAD_DIR)/clamp_bypassed.v: $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST) tests/bad_netlist.py
	@mkdir -p $(@D)
	@python3 tests/bad_netlist.py bypass-clamp $(CHECK_TOP_NETLIST) $@ --part $(CHECK_PART_NETLIST)

# The sequencer's state bit 0 holds its value through reset. With the clock gates of release 1.5, the register
# that the generator took by itself, state bit 1, is cleared by the clock during reset, which the check allows.
$(BAD_DIR)/reset_removed.v: $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST) tests/bad_netlist.py
	@mkdir -p $(@D)
	@python3 tests/bad_netlist.py drop-reset $(CHECK_TOP_NETLIST) $@ --part $(CHECK_PART_NETLIST) --port trk_pwr_req \
	  --register 'u_pwrseq.state_q[0]$$_DFF_PN1_'

$(BAD_DIR)/chain_broken.v: $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST) tests/bad_netlist.py
	@mkdir -p $(@D)
	@python3 tests/bad_netlist.py break-chain $(CHECK_TOP_NETLIST) $@ --part $(CHECK_PART_NETLIST) --index 100

# Partition clocks that run in UP alone
$(BAD_DIR)/clock_gated.v: $(CHECK_TOP_NETLIST) $(CHECK_PART_NETLIST) tests/bad_netlist.py
	@mkdir -p $(@D)
	@python3 tests/bad_netlist.py gate-clock $(CHECK_TOP_NETLIST) $@ --part $(CHECK_PART_NETLIST)

# Constraints with every clock period of every grade halved
# The SDCs are copied beside a grades table of their own, which they source from one level up.
HALF_PERIOD_DIR := $(BAD_DIR)/half_period/$(notdir $(CHECK_SDC_DIR))
$(HALF_PERIOD_DIR)/func.sdc: $(wildcard $(CHECK_SDC_DIR)/*.sdc) $(CHECK_SDC_DIR)/../grades.tcl
	@rm -rf $(@D) && mkdir -p $(@D)
	@cp $(CHECK_SDC_DIR)/*.sdc $(@D)/
	@cp $(CHECK_SDC_DIR)/../grades.tcl $(@D)/../grades.tcl
	@printf '%s\n' '' '# Halve every clock period' 'foreach grade [dict keys $$::trk_grade::given] {' \
	  '  foreach clock {period pclk tester} {' \
	  '    dict set ::trk_grade::given $$grade $$clock [expr {[dict get $$::trk_grade::given $$grade $$clock] / 2.0}]' \
	  '  }' '}' >>$(@D)/../grades.tcl
	@for grade in $(GRADES); do \
	  for clock in period pclk tester; do \
	    good=$$(printf 'source $(CHECK_SDC_DIR)/../grades.tcl\nputs [dict get [::trk_grade::figures %s] %s]\n' $$grade $$clock | tclsh); \
	    bad=$$(printf 'source $(@D)/../grades.tcl\nputs [dict get [::trk_grade::figures %s] %s]\n' $$grade $$clock | tclsh); \
	    awk -v good=$$good -v bad=$$bad 'BEGIN { exit !(bad > 0 && bad * 2 == good) }' \
	      || { echo "$$grade $$clock not halved in $(@D)/../grades.tcl: $$good to $$bad"; exit 1; }; \
	  done; \
	done

# Partition layout twice as wide, at the same core
# The layout is read, never named as a prerequisite, so that no layout step is started from here.
$(BAD_DIR)/wide_part.def: FORCE
	@mkdir -p $(@D)
	@test -s $(CHECK_PART_DEF) || { echo "no layout $(CHECK_PART_DEF)"; exit 1; }
	@awk '/^DIEAREA/ { $$7 = 2 * $$7 } { print }' $(CHECK_PART_DEF) >$@

# Partition parasitics with 2 pF more on one leaf net of the clock tree
$(BAD_DIR)/clock_loaded.spef: FORCE
	@mkdir -p $(@D)
	@test -s $(CHECK_PART_SPEF) || { echo "no parasitics $(CHECK_PART_SPEF)"; exit 1; }
	@python3 tests/bad_netlist.py load-clock $(CHECK_PART_SPEF) $@ --cap 2.0

# Top layout without its first spare group's flops
$(BAD_DIR)/spares_removed.def: FORCE
	@mkdir -p $(@D)
	@test -s $(CHECK_TOP_DEF) || { echo "no layout $(CHECK_TOP_DEF)"; exit 1; }
	@awk '/^ *- spare_00_sdfrbpq_1_/ { skip = 1 } !skip { print } skip && /;/ { skip = 0 }' $(CHECK_TOP_DEF) >$@
	@! grep -qE "^ *- spare_00_sdfrbpq_1_[0-9]+ " $@ || { echo "spare flops still in $@"; exit 1; }

# Both levels' sign-off runs linked, the partition's power table cut short
$(BAD_DIR)/power_runs/$(notdir $(SIGNOFF_PART_RUN))/power/instances.tsv: FORCE
	@test -s $(SIGNOFF_PART_RUN)/power/instances.tsv || { echo "no power table in $(SIGNOFF_PART_RUN)"; exit 1; }
	@rm -rf $(BAD_DIR)/power_runs && mkdir -p $(BAD_DIR)/power_runs
	@cp -rs $(abspath $(SIGNOFF_PART_RUN)) $(abspath $(SIGNOFF_TOP_RUN)) $(BAD_DIR)/power_runs/
	@rm $@ && head -n 20000 $(SIGNOFF_PART_RUN)/power/instances.tsv >$@

# Views linked to the built ones, the top's abstract without its VDD pin
$(BAD_DIR)/views/$(OUTLINE)/$(OUTLINE).lef: FORCE
	@test -s $(VIEWS_DIR)/$(OUTLINE)/$(OUTLINE).lef || { echo "no views in $(VIEWS_DIR)"; exit 1; }
	@rm -rf $(BAD_DIR)/views && mkdir -p $(BAD_DIR)/views
	@cp -rs $(abspath $(VIEWS_DIR))/. $(BAD_DIR)/views/
	@rm $@
	@awk '/^  PIN VDD$$/ { skip = 1 } !skip { print } /^  END VDD$$/ { skip = 0 }' $(VIEWS_DIR)/$(OUTLINE)/$(OUTLINE).lef >$@
endif

# Top's configuration with one more VDD source, at a strap end on the west edge of release 1.0
$(BAD_DIR)/edge_fed.toml: FORCE
	@mkdir -p $(@D)
	@sed 's/^sources\.VDD = \[/sources.VDD = [["TopMetal2", 1.0, 1997.95], /' signoff/$(OUTLINE).toml >$@
	@grep -q '^sources.VDD = \[\["TopMetal2", 1.0, 1997.95\], ' $@ || { echo "no VDD sources in signoff/$(OUTLINE).toml"; exit 1; }

own-bad-inputs: $(BAD_DIR)/clamp_bypassed.v $(BAD_DIR)/reset_removed.v $(BAD_DIR)/chain_broken.v $(BAD_DIR)/clock_gated.v \
  $(HALF_PERIOD_DIR)/func.sdc $(BAD_DIR)/wide_part.def $(BAD_DIR)/clock_loaded.spef \
  $(BAD_DIR)/views/$(OUTLINE)/$(OUTLINE).lef $(BAD_DIR)/edge_fed.toml $(BAD_DIR)/spares_removed.def \
  $(BAD_DIR)/power_runs/$(notdir $(SIGNOFF_PART_RUN))/power/instances.tsv $(WIDE_TOP_DEF)
	@status=0; \
	expect_failure() { \
	  name=$$1; shift; \
	  echo "=== $$name"; \
	  if $(MAKE) --no-print-directory OWN_BAD=1 "$$@"; then echo "--- $$name: passed a bad input"; status=1; \
	  else echo "--- $$name: failed on its bad input, as it should"; fi; \
	}; \
	expect_failure "clamp check, one clamp bypassed" check-clamps CHECK_TOP_NETLIST=$(BAD_DIR)/clamp_bypassed.v; \
	expect_failure "power-cycle simulation, one clamp bypassed" sim-power-cycle \
	  CHECK_TOP_NETLIST=$(BAD_DIR)/clamp_bypassed.v OWN_DIR=$(BAD_DIR)/run; \
	expect_failure "power-cycle simulation, partition clocks gated outside UP" sim-power-cycle \
	  CHECK_TOP_NETLIST=$(BAD_DIR)/clock_gated.v OWN_DIR=$(BAD_DIR)/run; \
	expect_failure "load switch deadline, power-up expected of a switch slower than the deadline" sim-switch-deadline \
	  SWITCH_EARLY_US=$(SWITCH_LATE_US) SWITCH_DIR=$(BAD_DIR)/run/switch_deadline; \
	expect_failure "reset simulation, one reset removed" sim-reset CHECK_TOP_NETLIST=$(BAD_DIR)/reset_removed.v \
	  OWN_DIR=$(BAD_DIR)/run; \
	expect_failure "scan shift, one link broken" sim-scan CHECK_TOP_NETLIST=$(BAD_DIR)/chain_broken.v \
	  OWN_DIR=$(BAD_DIR)/run; \
	expect_failure "flat timing, periods halved" timing-flat-func CHECK_SDC_DIR=$(HALF_PERIOD_DIR) \
	  OWN_DIR=$(BAD_DIR)/run; \
	expect_failure "layout figures, partition outline widened" check-skew CHECK_PART_DEF=$(BAD_DIR)/wide_part.def \
	  OWN_DIR=$(BAD_DIR)/run; \
	expect_failure "clock skew, one leaf clock net loaded" check-skew CHECK_PART_SPEF=$(BAD_DIR)/clock_loaded.spef \
	  OWN_DIR=$(BAD_DIR)/run; \
	expect_failure "views check, top abstract without its VDD pin" check-views VIEWS_DIR=$(BAD_DIR)/views; \
	expect_failure "spare cells, the top's first group without its flops" check-spares \
	  CHECK_TOP_DEF=$(BAD_DIR)/spares_removed.def OWN_DIR=$(BAD_DIR)/run; \
	expect_failure "floorplan check, the compact derivative's die widened to 3,000 um" check-floorplan-top \
	  OUTLINE=organdy_trk_compact TOP_FLOORPLAN_DEF=$(WIDE_TOP_DEF) CHECK_DIR=$(BAD_DIR)/check; \
	expect_failure "tap check, a VDD source at a strap end of release 1.0" check-taps \
	  TAPS_CONFIG=$(BAD_DIR)/edge_fed.toml; \
	expect_failure "power report, the partition's power table cut short" power-report \
	  POWER_RUNS=$(BAD_DIR)/power_runs OWN_DIR=$(BAD_DIR)/run; \
	expect_failure "power modes, trk_off window opened before the sequencer reaches OFF" power-mode-trk_off \
	  POWER_FROM_trk_off=2000 POWER_DIR=$(BAD_DIR)/run/power_modes THREADS=$(POWER_THREADS); \
	if [ $$status = 0 ]; then echo "own bad inputs PASS: every check failed on its bad input"; \
	else echo "own bad inputs FAIL"; fi; \
	exit $$status

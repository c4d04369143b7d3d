# Partition layout from placement to sign-off

PART_PNR := $(PNR_DIR)/$(PART)
PART_FINAL_DEF := $(PART_PNR)/final.def
PART_STREAM := $(PART_PNR)/streamed.gds
PART_GDS := $(PART_PNR)/final.gds
PART_VIEWS_DONE := $(PART_PNR)/views.done
PART_SIGNOFF := $(BUILD)/signoff/$(PART)
PART_ROUTE_SCRIPTS := flow/settings.tcl flow/scan_enable.tcl $(addprefix flow/$(PART)/,run_route.tcl scan.tcl cts.tcl route.tcl finish.tcl)
PART_PICTURE := doc/images/$(PART)_routed.png
PART_CORNERS := slow typical fast
PYTHON_EXE ?= python3

.PHONY: route-part gds-part views-part signoff-part signoff-part-quick picture-part

# Clock tree, routing and finish, on six threads
$(PART_PNR)/route_inputs.sha256: FORCE
	@scripts/stamp $@ --text "$(TOOL_VERSIONS) $(FLOW_GRADE) $(LIBERTY) $(LEF)" constraints/$(PART)/func.sdc \
	  constraints/grades.tcl $(PART_ROUTE_SCRIPTS)

$(PART_FINAL_DEF): THREADS = 6
$(PART_FINAL_DEF): $(PART_PNR)/route_inputs.sha256 $(PART_PNR)/place.done
	@echo "routing: $(PART)"
	@rm -f $@
	@OUT=$(PART_PNR) SDC=constraints/$(PART)/func.sdc $(PNR_RUN) -log $(PART_PNR)/route.log \
	  flow/$(PART)/run_route.tcl >/dev/null || { tail -n 30 $(PART_PNR)/route.log; exit 1; }
	@test -s $@ || { echo "routing: no $@"; exit 1; }
	@grep -E "^(scan:|worst slack|tns|Design area)" $(PART_PNR)/route.log | tail -n 6

route-part: $(PART_FINAL_DEF)

# Stream, with the kit's cells and SRAMs
$(PART_STREAM): $(PART_FINAL_DEF) flow/def2gds.py
	@echo "stream: $(PART)"
	@$(PYTHON_EXE) flow/def2gds.py --def $< --lef $(LEF) --gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
	  $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds) --out $@

# Fill every layer, into the partition's top cell alone
# The top's TopMetal2 straps cross the partition in the lanes that flow/settings.tcl places, so
# the fill leaves those free.
PART_TM2_LANES = $(foreach name,part_tm2_lane_offset part_tm2_lane tm2_pitch,\
  $(shell sed -n 's/^set $(name) \([0-9.]*\)$$/\1/p' flow/settings.tcl))

$(PART_GDS): $(PART_STREAM) flow/fill.py flow/settings.tcl
	@echo "fill: $(PART)"
	@$(PYTHON_EXE) flow/fill.py --gds $< --out $@ --lanes TopMetal2 $(PART_TM2_LANES)

gds-part: $(PART_GDS)

# Abstract and one timing view a corner, each in a session of its own
$(PART_PNR)/view_%.done: $(PART_FINAL_DEF) flow/$(PART)/views.tcl flow/settings.tcl constraints/$(PART)/func.sdc \
  constraints/grades.tcl
	@echo "views: $(PART) $*"
	@OUT=$(PART_PNR) CORNER=$* SDC=constraints/$(PART)/func.sdc $(PNR_RUN) -log $(PART_PNR)/views_$*.log \
	  flow/$(PART)/views.tcl >/dev/null || { tail -n 30 $(PART_PNR)/views_$*.log; exit 1; }
	@date -u >$@

$(PART_VIEWS_DONE): $(foreach corner,$(PART_CORNERS),$(PART_PNR)/view_$(corner).done)
	@date -u >$@

views-part: $(PART_VIEWS_DONE)

# The top places against the routed views
$(PART_VIEWS): $(PART_VIEWS_DONE)
	@test -s $@ || { echo "views: no $@"; exit 1; }

# Whole sign-off at both grades side by side, and a quick look at slack and limits between layouts
signoff-part: $(PART_FINAL_DEF) $(PART_GDS)
	@$(call signoff_configs,$(call grade_configs,$(PART),$(GRADES)),4)

signoff-part-quick: $(PART_FINAL_DEF)
	$(SIGNOFF) run signoff/$(PART).toml -j 4 --only slack,electrical --out $(PART_SIGNOFF)_quick

# Picture of the routed partition
$(PART_PICTURE): $(PART_FINAL_DEF) flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$@ WIDTH=600 openroad -no_init -no_splash -exit flow/picture.tcl \
	  >$(PART_PNR)/picture.log 2>&1 || { tail -n 20 $(PART_PNR)/picture.log; exit 1; }

picture-part: $(PART_PICTURE)

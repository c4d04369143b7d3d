# Top layout from placement to sign-off, of the outline that OUTLINE names

TOP_PNR := $(PNR_DIR)/$(OUTLINE)
TOP_FINAL_DEF := $(TOP_PNR)/final.def
TOP_STREAM := $(TOP_PNR)/streamed.gds
TOP_GDS := $(TOP_PNR)/final.gds
TOP_SIGNOFF := $(BUILD)/signoff/$(OUTLINE)
TOP_ROUTE_SCRIPTS := flow/settings.tcl flow/outlines.tcl flow/scan_enable.tcl $(addprefix flow/$(TOP)/,run_route.tcl trunk.tcl cts.tcl route.tcl clock_eco.tcl eco.tcl finish.tcl) \
  $(addprefix constraints/$(TOP)/,func.sdc flow.sdc apb_crossing.sdc) constraints/grades.tcl
TOP_PICTURE := doc/images/$(OUTLINE)_routed.png
PART_FINAL_DIR := $(PNR_DIR)/$(PART)
PART_FINAL_GDS := $(PART_FINAL_DIR)/final.gds
PYTHON_EXE ?= python3

.PHONY: route-top gds-top signoff-top signoff-top-quick picture-top report-scan-enable ir-figures clock-power \
  report-classes congestion-map

# Clock trees, routing and finish, on six threads
$(TOP_PNR)/route_inputs.sha256: FORCE $(PART_VIEWS_DONE)
	@scripts/stamp $@ --text "$(TOOL_VERSIONS) $(TOP_LAYOUT_GRADE) $(LIBERTY) $(LEF)$(if $(filter-out $(TOP),$(OUTLINE)), $(OUTLINE))" \
	  $(TOP_ROUTE_SCRIPTS) \
	  $(foreach corner,slow typ fast,$(PART_FINAL_DIR)/$(PART)_$(corner).lib)

$(TOP_FINAL_DEF): THREADS = 6
$(TOP_FINAL_DEF): $(TOP_PNR)/route_inputs.sha256 $(TOP_PNR)/place.done
	@echo "routing: $(OUTLINE)"
	@rm -f $@ $(TOP_PNR)/congestion*.rpt
	@OUT=$(TOP_PNR) SDC=constraints/$(TOP)/func.sdc PART_DIR=$(PART_FINAL_DIR) TRK_GRADE=$(TOP_LAYOUT_GRADE) \
	  $(PNR_RUN) -log $(TOP_PNR)/route.log \
	  flow/$(TOP)/run_route.tcl >/dev/null || { tail -n 30 $(TOP_PNR)/route.log; exit 1; }
	@test -s $@ || { echo "routing: no $@"; exit 1; }
	@grep -E "^(worst slack|tns)" $(TOP_PNR)/route.log | tail -n 3

route-top: $(TOP_FINAL_DEF)

# Stream, with the kit's cells and the partition's layout, which holds its SRAMs
# The partition's layout is taken by its content as it stands, so that streaming the top
# never rebuilds the partition.
$(TOP_PNR)/part_gds.sha256: FORCE
	@scripts/stamp $@ $(PART_FINAL_GDS) $(PART_FINAL_DIR)/$(PART).lef

$(TOP_STREAM): $(TOP_FINAL_DEF) $(TOP_PNR)/part_gds.sha256 flow/def2gds.py
	@echo "stream: $(OUTLINE)"
	@$(PYTHON_EXE) flow/def2gds.py --def $< --lef $(TECH_LEF) $(CELL_LEF) $(PART_FINAL_DIR)/$(PART).lef \
	  --gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(PART_FINAL_GDS) --out $@

# Fill the top's own ground, into its top cell alone
# Each partition keeps out the layers that it draws. The TopMetal2 straps and the partitions' own
# fill already cover over half of the die on that layer, and more would pass the kit's 70% (TM2.d).
$(TOP_GDS): $(TOP_STREAM) flow/fill.py
	@echo "fill: $(OUTLINE)"
	@$(PYTHON_EXE) flow/fill.py --gds $< --out $@ --layers Activ Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

gds-top: $(TOP_GDS)

# Whole sign-off of the outline at its grades side by side, and a quick run of the checks that
# need no GDS and no partition run
signoff-top: $(TOP_FINAL_DEF) $(TOP_GDS)
	@$(call signoff_configs,$(call grade_configs,$(OUTLINE),$(TOP_GRADES)),$(SIGNOFF_TOP_THREADS))

signoff-top-quick: $(TOP_FINAL_DEF)
	$(SIGNOFF) run signoff/$(OUTLINE).toml -j $(THREADS) --only slack,electrical,clocks,routing,placement,grid,ir \
	  --out $(TOP_SIGNOFF)_quick

# Picture of the routed top
$(TOP_PICTURE): $(TOP_FINAL_DEF) flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen DEF=$< PART_LEF=$(PART_FINAL_DIR)/$(PART).lef IMAGE=$@ WIDTH=600 \
	  openroad -no_init -no_splash -exit flow/picture.tcl >$(TOP_PNR)/picture.log 2>&1 \
	  || { tail -n 20 $(TOP_PNR)/picture.log; exit 1; }

# Picture of the top's supply grid and its twelve taps, which stand out at the north and south edges
TOP_SUPPLY_PICTURE := doc/images/$(OUTLINE)_supply.png
$(TOP_SUPPLY_PICTURE): $(TOP_FINAL_DEF) flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen DEF=$< PART_LEF=$(PART_FINAL_DIR)/$(PART).lef IMAGE=$@ WIDTH=800 GRID=1 \
	  openroad -no_init -no_splash -exit flow/picture.tcl >$(TOP_PNR)/picture_supply.log 2>&1 \
	  || { tail -n 20 $(TOP_PNR)/picture_supply.log; exit 1; }

# Picture of the top's clock nets, the trunk's TopMetal1 run up the spine and its Metal5 runs
TOP_CLOCK_PICTURE := doc/images/$(OUTLINE)_clock.png
$(TOP_CLOCK_PICTURE): $(TOP_FINAL_DEF) flow/picture.tcl
	@QT_QPA_PLATFORM=offscreen DEF=$< PART_LEF=$(PART_FINAL_DIR)/$(PART).lef IMAGE=$@ WIDTH=1200 CLOCK=1 \
	  openroad -no_init -no_splash -exit flow/picture.tcl >$(TOP_PNR)/picture_clock.log 2>&1 \
	  || { tail -n 20 $(TOP_PNR)/picture_clock.log; exit 1; }

picture-top: $(TOP_PICTURE) $(TOP_SUPPLY_PICTURE) $(TOP_CLOCK_PICTURE)

# Worst setup path of each class of the placed top, on the placement and on a global route, in
# func (scan enable in shift), at the outline's layout grade
CLASSES_DIR := $(TOP_PNR)/classes
report-classes: $(TOP_PNR)/place.done
	@mkdir -p $(CLASSES_DIR)
	@for route in 0 1; do \
	  for mode in func shift; do \
	    DB=$(TOP_PNR)/5_place.odb PART_LIB=$(PART_LIB_FOR_TOP) SDC=constraints/$(TOP)/$$mode.sdc \
	      REPORT_DIR=$(CLASSES_DIR)/route_$$route TRK_GRADE=$(TOP_LAYOUT_GRADE) GLOBAL_ROUTE=$$route \
	      $(PNR_RUN) -log $(CLASSES_DIR)/$${mode}_$$route.log scripts/report_classes.tcl >/dev/null \
	      || { grep -E "^(FAULT|Error)" $(CLASSES_DIR)/$${mode}_$$route.log; exit 1; }; \
	    echo "$(OUTLINE) $$mode, $$([ $$route = 1 ] && echo global route || echo placement):"; \
	    grep -E "^class " $(CLASSES_DIR)/$${mode}_$$route.log; \
	  done; \
	done

# Routing congestion map of the placed top on a global route
TOP_CONGESTION_PICTURE := doc/images/$(OUTLINE)_congestion.png
congestion-map: $(TOP_PNR)/place.done scripts/congestion_map.tcl
	@QT_QPA_PLATFORM=offscreen DEF=$(TOP_PLACED) PART_LEF=$(PART_LEF_FOR_TOP) IMAGE=$(TOP_CONGESTION_PICTURE) \
	  REPORT=$(TOP_PNR)/congestion_map.rpt WIDTH=700 openroad -no_init -no_splash -exit scripts/congestion_map.tcl \
	  >$(TOP_PNR)/congestion_map.log 2>&1 || { tail -n 20 $(TOP_PNR)/congestion_map.log; exit 1; }
	@echo "congestion map: $(TOP_CONGESTION_PICTURE)"

# Scan enable tree of both levels, with its latency and slack in shift mode at each corner
report-scan-enable: $(PART_FINAL_DEF) $(TOP_FINAL_DEF)
	@for level in $(PART) $(TOP); do \
	  layout=$$([ $$level = $(PART) ] && echo $(PART) || echo $(OUTLINE)); \
	  for corner in slow fast; do \
	    LEVEL=$$level LAYOUT=$(PNR_DIR)/$$layout PART_DIR=$(PART_FINAL_DIR) CORNER=$$corner \
	      $(PNR_RUN) -log $(PNR_DIR)/$$layout/scan_enable_$$corner.log flow/report_scan_enable.tcl >/dev/null \
	      || { tail -n 20 $(PNR_DIR)/$$layout/scan_enable_$$corner.log; exit 1; }; \
	    echo "$$layout:"; grep -E "^scan" $(PNR_DIR)/$$layout/scan_enable_$$corner.log; \
	  done; \
	done

# Static drop of each rail at both levels from the sign-off runs' voltage files, the top's drop
# maps, and the current through each of the top's supply taps, for the record
# The partitions are drawn at the size of their abstract.
# The base outline's maps stand in doc/images, another outline's in a folder of its name there.
PART_SIZE = $(shell awk '$$1 == "SIZE" { print $$2 "x" $$4; exit }' $(PART_FINAL_DIR)/$(PART).lef)
TOP_DIE_SIZE = $(subst $(space),x,$(call outline_figure,$(OUTLINE),die))
IR_MAP_DIR := doc/images$(if $(filter-out $(TOP),$(OUTLINE)),/$(OUTLINE))
space := $(subst ,, )

ir-figures:
	@test -n "$(PART_SIZE)" || { echo "ir figures: no SIZE in $(PART_FINAL_DIR)/$(PART).lef"; exit 1; }
	@mkdir -p $(IR_MAP_DIR)
	@python3 scripts/ir_figures.py $(PART)=$(PART_SIGNOFF) $(OUTLINE)=$(TOP_SIGNOFF) --map-level $(OUTLINE) \
	  --die $(TOP_DIE_SIZE) --map-dir $(IR_MAP_DIR) --block $(PART)=$(PART_SIZE) --def $(TOP_FINAL_DEF)
	@python3 scripts/tap_currents.py $(TOP_SIGNOFF)/ir $(TOP_FINAL_DEF) --lef $(TECH_LEF)

# Power of the top's clk tree at sign-off's power corner, from its per-instance table and the
# tree's cells that the finish step lists
clock-power:
	@python3 scripts/clock_power.py --power $(TOP_SIGNOFF)/power/instances.tsv --cells $(TOP_PNR)/clk_tree_cells.txt

# Metal-only ECO of the top on the released layout
# The Makefile includes these rules only when eco/ holds one patch (ECO_PATCH).

ECO_DIR := $(BUILD)/eco
ECO_TREE := $(ECO_DIR)/tree
ifneq ($(words $(ECO_PATCH)),1)
$(error eco/ holds $(words $(ECO_PATCH)) patches, and an ECO applies one)
endif
ECO_SYNTH := $(ECO_DIR)/build/synth/$(TOP)/synth.v
ECO_PNR := $(ECO_DIR)/pnr
ECO_FINAL_DEF := $(ECO_PNR)/final.def
ECO_GDS := $(ECO_PNR)/final.gds
ECO_SIGNOFF := $(BUILD)/signoff/$(TOP)_eco
ECO_CELL_LIBERTY := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
# The spare gates' kinds, as flow/settings.tcl mixes them; flops take the patch's new registers
ECO_SPARE_GATES := sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_and2_1 sg13g2_or2_1 sg13g2_xor2_1 sg13g2_xnor2_1 \
  sg13g2_inv_1 sg13g2_mux2_1 sg13g2_buf_4

.PHONY: eco-tree print-eco-tree eco-synth eco-top gds-eco signoff-eco-part signoff-eco eco-checks

# Copy the checkout and apply the patch, with the build folder linked in
$(ECO_TREE)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@scripts/stamp $@ $(ECO_PATCH) Makefile design.json designs rtl tb model tests signoff constraints scripts tools flow upf

$(ECO_TREE)/patched: $(ECO_TREE)/inputs.sha256
	@echo "ECO: patched copy in $(ECO_TREE)"
	@rm -f $@
	@rsync -a --delete --exclude /build --exclude /.git --exclude /.eco_copy --exclude inputs.sha256 ./ $(ECO_TREE)/
	@patch -s -p1 -d $(ECO_TREE) <$(ECO_PATCH)
	@ln -sfn $(abspath $(BUILD)) $(ECO_TREE)/build
	@echo "patched with $(ECO_PATCH); the ECO's rules stay out of this copy" >$(ECO_TREE)/.eco_copy
	@date -u >$@

eco-tree: $(ECO_TREE)/patched

print-eco-tree:
	@echo $(abspath $(ECO_TREE))

# Synthesize the patched RTL as the release's was
$(ECO_SYNTH): $(ECO_TREE)/patched
	@$(MAKE) -C $(ECO_TREE) --no-print-directory synth-top BUILD=$(abspath $(ECO_DIR))/build
	@test -s $@

eco-synth: $(ECO_SYNTH)

# Find the cones that changed, map them onto spare kinds, and list the edits
$(ECO_DIR)/patch.json: $(TOP_FINAL_DEF) $(ECO_SYNTH) eco/derive_patch.py
	@echo "ECO: patch from $(ECO_SYNTH)"
	@python3 eco/derive_patch.py --routed $(TOP_PNR)/final.v --changed $(ECO_SYNTH) --top $(TOP) \
	  --liberty $(ECO_CELL_LIBERTY) $(PNR_DIR)/$(PART)/$(PART)_typ.lib --inserted 'scan_in*' 'scan_out*' \
	  --verilog $(ECO_DIR)/patch.v --json $@ >$(ECO_DIR)/patch.log 2>&1 || { tail -n 20 $(ECO_DIR)/patch.log; exit 1; }
	@grep -E "^patch: (changed|new|rectify|[0-9]+ assignments)" $(ECO_DIR)/patch.log | cut -c1-160

$(ECO_DIR)/mapped.v: $(ECO_DIR)/patch.json $(ECO_MAP_SCRIPT)
	@ECO_TOP=$(TOP)_patch ECO_PATCH=$(ECO_DIR)/patch.v ECO_LIBERTY=$(CELL_LIBERTY) ECO_CELLS="$(ECO_SPARE_GATES)" \
	  ECO_OUT=$@ $(ECO_MAP_RUN) >$(ECO_DIR)/mapped.log 2>&1 || { tail -n 20 $(ECO_DIR)/mapped.log; exit 1; }

$(ECO_DIR)/edits.tcl: $(ECO_DIR)/mapped.v eco/patch_edits.py
	@python3 eco/patch_edits.py --mapped $< --patch $(ECO_DIR)/patch.json --liberty $(ECO_CELL_LIBERTY) --out $@

# Wire the spares on the released top and route the touched nets
$(ECO_FINAL_DEF): $(ECO_DIR)/edits.tcl eco/metal_eco.tcl $(TOP_FINAL_DEF)
	@echo "ECO: metal-only change of $(TOP)"
	@rm -rf $(ECO_PNR) && mkdir -p $(ECO_PNR)
	@START_DB=$(TOP_PNR)/final.odb EDITS=$(ECO_DIR)/edits.tcl OUT=$(ECO_PNR) SDC=constraints/$(TOP)/func.sdc \
	  PART_DIR=$(PART_FINAL_DIR) $(PNR_RUN) -log $(ECO_PNR)/eco.log eco/metal_eco.tcl >/dev/null \
	  || { tail -n 30 $(ECO_PNR)/eco.log; exit 1; }
	@test -s $@ || { echo "ECO: no $@"; exit 1; }
	@grep -E "^(ECO: [0-9]|ECO: .* antenna|worst slack|tns)" $(ECO_PNR)/eco.log

eco-top: $(ECO_FINAL_DEF)

# Stream and fill as the top
$(ECO_PNR)/streamed.gds: $(ECO_FINAL_DEF) $(TOP_PNR)/part_gds.sha256 flow/def2gds.py
	@echo "stream: $(TOP) after the ECO"
	@$(PYTHON_EXE) flow/def2gds.py --def $< --lef $(TECH_LEF) $(CELL_LEF) $(PART_FINAL_DIR)/$(PART).lef \
	  --gds $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(PART_FINAL_GDS) --out $@

$(ECO_GDS): $(ECO_PNR)/streamed.gds flow/fill.py
	@echo "fill: $(TOP) after the ECO"
	@$(PYTHON_EXE) flow/fill.py --gds $< --out $@ --layers Activ Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1

gds-eco: $(ECO_GDS)

# Whole sign-off of the partition under the patched RTL and bench, whose run the changed top's
# levels check reads, then of the changed top, both from the patched copy and at both grades side
# by side
signoff-eco-part: $(ECO_TREE)/patched $(PART_FINAL_DEF) $(PART_GDS)
	@cd $(ECO_TREE) && status=0; \
	$(SIGNOFF) run signoff/$(PART).toml -j 4 $(SIGNOFF_FLAGS_base) --out build/signoff/$(PART)_eco \
	  >build/signoff/$(PART)_eco.log 2>&1 & \
	$(SIGNOFF) run signoff/$(PART)_g128.toml -j 4 $(SIGNOFF_FLAGS_g128) --out build/signoff/$(PART)_eco_g128 \
	  >build/signoff/$(PART)_eco_g128.log 2>&1 & \
	wait -n || status=1; wait -n || status=1; \
	cat build/signoff/$(PART)_eco.log build/signoff/$(PART)_eco_g128.log; \
	exit $$status

signoff-eco: $(ECO_FINAL_DEF) $(ECO_GDS) $(ECO_SYNTH)
	@cd $(ECO_TREE) && status=0; \
	$(SIGNOFF) run signoff/$(TOP)_eco.toml -j $(SIGNOFF_TOP_THREADS) $(SIGNOFF_FLAGS_base) --out build/signoff/$(TOP)_eco \
	  >build/signoff/$(TOP)_eco.log 2>&1 & \
	$(SIGNOFF) run signoff/$(TOP)_eco_g128.toml -j $(SIGNOFF_TOP_THREADS) $(SIGNOFF_FLAGS_g128) \
	  --out build/signoff/$(TOP)_eco_g128 >build/signoff/$(TOP)_eco_g128.log 2>&1 & \
	wait -n || status=1; wait -n || status=1; \
	cat build/signoff/$(TOP)_eco.log build/signoff/$(TOP)_eco_g128.log; \
	exit $$status

# The own checks of the changed top, run in the patched copy on its netlist
ECO_CHECKS := check-clamps sim-power-cycle sim-reset sim-scan timing-flat check-spares
eco-checks: $(ECO_FINAL_DEF)
	@status=0; \
	for target in $(ECO_CHECKS); do \
	  echo "=== $$target after the ECO"; \
	  $(MAKE) -C $(ECO_TREE) --no-print-directory $$target CHECK_TOP_NETLIST=build/eco/pnr/final.v \
	    CHECK_TOP_SPEF=build/eco/pnr/final.spef CHECK_TOP_DEF=build/eco/pnr/final.def OWN_DIR=build/eco/own \
	    $(if $(wildcard $(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef),\
	      CHECK_TOP_SPEF_slow=build/signoff/$(TOP)_eco/parasitics/slow_1p08V_125C.spef \
	      CHECK_TOP_SPEF_fast=build/signoff/$(TOP)_eco/parasitics/fast_1p32V_m40C.spef) \
	    || { status=1; echo "--- $$target: FAILED"; }; \
	done; \
	if [ $$status = 0 ]; then echo "ECO own checks PASS"; else echo "ECO own checks FAIL"; fi; \
	exit $$status

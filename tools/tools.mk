# Tool commands and their fixed options

THREADS ?= 4

# Synthesis and lint
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN := $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_LINT := $(SYNTH) lint --rules chip --portable --threads $(THREADS)
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)
# A constraint that synthesis could not run is only a warning in its log, so it fails the step here
SYNTH_SDC_CHECK = ! grep -E '\[SDC-002\]' $(1)

# Mapping of an ECO patch onto the spare cells' kinds
ECO_MAP_SCRIPT := tools/eco_map.tcl
ECO_MAP_RUN := $(SYNTH) $(ECO_MAP_SCRIPT)

# Place and route, which takes OpenROAD's scripts
PNR := laypnr
PNR_RUN := $(PNR) -no_init -no_splash -exit -threads $(THREADS)
PNR_VERSION := $(shell $(PNR) --version 2>/dev/null)

# Simulation
SIM := poppy
SIM_RUN := $(SIM) sim
SIM_VERSION := $(shell $(SIM) --version 2>/dev/null)

# Equivalence of a netlist with its RTL
EQUIV := eqcheck
EQUIV_SCRIPT := tools/eqcheck.sh
EQUIV_RUN := bash $(EQUIV_SCRIPT)
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

TOOL_VERSIONS := $(SYNTH_VERSION) $(PNR_VERSION) $(SIM_VERSION) $(EQUIV_VERSION)

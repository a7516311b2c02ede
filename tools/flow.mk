TOOLS_SAVED_GOAL := $(.DEFAULT_GOAL)

# synthesis, place and route, simulation, equivalence
SYNTH_EXE ?= gatesyn
PNR_EXE ?= laypnr
SIM_EXE ?= poppy
EQUIV_EXE ?= eqcheck

NUM_CORES ?= 8

# synthesis reads its settings from the environment (see tools/synth.tcl)
SYNTH_SCRIPT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/synth.tcl
SYNTH_RUN = $(SYNTH_EXE) --run-record $(1) $(SYNTH_SCRIPT)
SYNTH_SDC_DIR ?= /opt/signoff

# a batch session of the layout tool on one script
PNR_RUN = $(PNR_EXE) -exit -no_init -threads $(NUM_CORES)

# the OpenROAD-flow-scripts make runs every stage in the layout tool, which it wants as a full path
ORFS_TOOL_ARGS = OPENROAD_EXE=$(shell command -v $(PNR_EXE)) NUM_CORES=$(NUM_CORES)

.PHONY: tools-check
tools-check:
	@for tool in $(SYNTH_EXE) $(PNR_EXE) $(SIM_EXE) $(EQUIV_EXE); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@$(SYNTH_EXE) --version
	@$(PNR_EXE) -version
	@$(SIM_EXE) --version
	@$(EQUIV_EXE) --version

.DEFAULT_GOAL := $(TOOLS_SAVED_GOAL)

CHECKS_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
PROJECT_ROOT ?= $(abspath $(dir $(CHECKS_MK))/..)
ifndef SIM_RUN
include $(PROJECT_ROOT)/tools/sim.mk
endif
ifndef PART_BUILD
include $(PROJECT_ROOT)/flow/efd_part.mk
endif
ifndef EFD_TOP_MK
include $(PROJECT_ROOT)/flow/efd_top.mk
endif
include $(PROJECT_ROOT)/tools/checks.mk
CHECKS_SAVED_GOAL := $(.DEFAULT_GOAL)

CHECKS_BUILD ?= $(PROJECT_ROOT)/build/checks
CHECKS_TIMEOUT ?= 1800

.PHONY: checks xcheck xcheck-netlist xcheck-final scan-part scan-top bist-netlist slvt-share ir-report flat-timing

# The checks read the flow's results where they lie and never remake them, so each input is tested
# for here, and a missing one fails the check.
define need
	@for file in $(1); do test -f $$file || { echo "$@: missing $$file"; exit 1; }; done
endef

# a simulation passes on its exit status and its own closing line
define sim_check
	@mkdir -p $(dir $(2))
	@cd $(PROJECT_ROOT) && timeout $(CHECKS_TIMEOUT) $(SIM_RUN) $(call SIM_TOP,$(1)) $(4) > $(2) 2>&1; status=$$?; \
	  grep -v '^\s*$$' $(2) | tail -n 40; \
	  if [ $$status -ne 0 ] || ! grep -q '^$(3)$$' $(2); then echo "$@: failed (exit $$status), see $(2)"; exit 1; fi
endef

# a netlist from a layout database, without taps and fillers
define write_netlist
	@mkdir -p $(dir $(2))
	NETLIST_DB=$(1) NETLIST_OUT=$(2) $(PNR_RUN) $(PROJECT_ROOT)/scripts/write_netlist.tcl > $(2).log 2>&1 || \
	{ tail -20 $(2).log; exit 1; }
endef

# cell models
# The kit has models of its regular-threshold cells only. The low and super-low threshold cells have
# the same functions, so renamed copies of the models stand in for them.
CELL_MODEL_DIR ?= $(ASAP7_DIR)/verilog/stdcell
CELL_MODELS_R := $(wildcard $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_*.v)
CELL_MODELS := $(CELL_MODELS_R) $(CHECKS_BUILD)/cells/cells_L.v $(CHECKS_BUILD)/cells/cells_SL.v
MACRO_MODEL ?= $(PROJECT_ROOT)/sim/fakeregfile_128x64.v

$(CHECKS_BUILD)/cells/cells_%.v: $(CELL_MODELS_R)
	@test -n "$(CELL_MODELS_R)" || { echo "no cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $^ > $@

# four-state reset check, on the RTL and on the synthesized top with the partitions as RTL
XCHECK_BENCH := $(PROJECT_ROOT)/tests/xcheck/efd_xcheck_tb.sv
XCHECK_RTL_DIR ?= $(PROJECT_ROOT)/rtl
XCHECK_RTL = $(patsubst $(PROJECT_ROOT)/rtl/%,$(XCHECK_RTL_DIR)/%,$(sort $(TOP_RTL) $(PART_RTL)))
XCHECK_NETLIST ?= $(TOP_BUILD)/synth.v
XCHECK_PART ?= $(PART_RTL)

xcheck:
	$(call need,$(XCHECK_RTL) $(MACRO_MODEL))
	$(call sim_check,efd_xcheck_tb,$(CHECKS_BUILD)/xcheck/rtl.log,XCHECK PASS, \
	  $(CELL_MODELS_R) $(MACRO_MODEL) $(XCHECK_RTL) $(XCHECK_BENCH))

xcheck-netlist: $(CELL_MODELS)
	$(call need,$(XCHECK_NETLIST) $(XCHECK_PART) $(MACRO_MODEL))
	$(call sim_check,efd_xcheck_tb,$(CHECKS_BUILD)/xcheck/netlist.log,XCHECK PASS, \
	  $(SIM_NETLIST_OPTIONS) $(CELL_MODELS) $(MACRO_MODEL) $(XCHECK_PART) $(XCHECK_NETLIST) $(XCHECK_BENCH))

# the same reset check on the routed netlists of both levels, where scan_out follows the stitched chains
XCHECK_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
XCHECK_PART_DB ?= $(PART_RESULTS)/6_final.odb

xcheck-final: $(CELL_MODELS)
	$(call need,$(XCHECK_TOP_DB) $(XCHECK_PART_DB) $(MACRO_MODEL))
	$(call write_netlist,$(XCHECK_PART_DB),$(CHECKS_BUILD)/xcheck/efd_part.v)
	$(call write_netlist,$(XCHECK_TOP_DB),$(CHECKS_BUILD)/xcheck/efd_top.v)
	$(call sim_check,efd_xcheck_tb,$(CHECKS_BUILD)/xcheck/final.log,XCHECK PASS, \
	  $(SIM_NETLIST_OPTIONS) $(CELL_MODELS) $(MACRO_MODEL) $(CHECKS_BUILD)/xcheck/efd_part.v \
	  $(CHECKS_BUILD)/xcheck/efd_top.v $(XCHECK_BENCH) +scan_stitched)

# scan shift through every chain of the stitched netlists, the routed ones once they exist
SCAN_PART_DB ?= $(firstword $(wildcard $(PART_RESULTS)/6_final.odb) $(PART_RESULTS)/3_place.odb)
SCAN_TOP_DB ?= $(firstword $(wildcard $(TOP_RESULTS)/6_final.odb) $(TOP_RESULTS)/3_place.odb)
SCAN_PART_CHAINS ?= $(PART_REPORTS)/scan_chains.txt
SCAN_TOP_CHAINS ?= $(TOP_REPORTS)/scan_chains.txt
SCAN_DIR := $(PROJECT_ROOT)/tests/scan
SCAN_BUILD := $(CHECKS_BUILD)/scan

scan-part: $(CELL_MODELS)
	$(call need,$(SCAN_PART_DB) $(SCAN_PART_CHAINS) $(MACRO_MODEL))
	$(call write_netlist,$(SCAN_PART_DB),$(SCAN_BUILD)/efd_part.v)
	$(call sim_check,efd_part_scan_tb,$(SCAN_BUILD)/efd_part.log,SCAN PASS, \
	  $(SIM_NETLIST_OPTIONS) $(CELL_MODELS) $(MACRO_MODEL) $(SCAN_BUILD)/efd_part.v \
	  $(SCAN_DIR)/scan_shift.sv $(SCAN_DIR)/efd_part_scan_tb.sv)
	python3 $(SCAN_DIR)/check_chains.py --log $(SCAN_BUILD)/efd_part.log --chains $(SCAN_PART_CHAINS)

scan-top: $(CELL_MODELS)
	$(call need,$(SCAN_PART_DB) $(SCAN_TOP_DB) $(SCAN_PART_CHAINS) $(SCAN_TOP_CHAINS) $(MACRO_MODEL))
	$(call write_netlist,$(SCAN_PART_DB),$(SCAN_BUILD)/efd_part.v)
	$(call write_netlist,$(SCAN_TOP_DB),$(SCAN_BUILD)/efd_top.v)
	$(call sim_check,efd_top_scan_tb,$(SCAN_BUILD)/efd_top.log,SCAN PASS, \
	  $(SIM_NETLIST_OPTIONS) $(CELL_MODELS) $(MACRO_MODEL) $(SCAN_BUILD)/efd_part.v $(SCAN_BUILD)/efd_top.v \
	  $(SCAN_DIR)/scan_shift.sv $(SCAN_DIR)/efd_top_scan_tb.sv)
	python3 $(SCAN_DIR)/check_chains.py --log $(SCAN_BUILD)/efd_top.log --chains $(SCAN_TOP_CHAINS) \
	  --partition-chains $(SCAN_PART_CHAINS) --partitions 4

# the testbench's BIST run, started and read through the tap, on the routed netlists of both levels
BIST_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
BIST_PART_DB ?= $(PART_RESULTS)/6_final.odb
BIST_BUILD := $(CHECKS_BUILD)/bist
# four partitions of six banks and the eight flow-state macros
BIST_MACROS ?= 32
BIST_CYCLE_LIMIT ?= 20000
BIST_BENCH := $(PROJECT_ROOT)/tb/efd_bench_pkg.sv $(PROJECT_ROOT)/tb/efd_tb.sv

# The macro report is read even when the simulation fails, so that a failing macro is named.
bist-netlist: $(CELL_MODELS)
	$(call need,$(BIST_TOP_DB) $(BIST_PART_DB) $(MACRO_MODEL) $(BIST_BENCH))
	@rm -f $(BIST_BUILD)/netlist.log
	$(call write_netlist,$(BIST_PART_DB),$(BIST_BUILD)/efd_part.v)
	$(call write_netlist,$(BIST_TOP_DB),$(BIST_BUILD)/efd_top.v)
	@cd $(PROJECT_ROOT) && timeout $(CHECKS_TIMEOUT) $(SIM_RUN) $(call SIM_TOP,efd_tb) $(SIM_NETLIST_OPTIONS) \
	  $(call SIM_INCLUDE,$(PROJECT_ROOT)/tb) $(CELL_MODELS) $(MACRO_MODEL) $(BIST_BUILD)/efd_part.v \
	  $(BIST_BUILD)/efd_top.v $(BIST_BENCH) +test=bist > $(BIST_BUILD)/netlist.log 2>&1; status=$$?; \
	  grep -v '^\s*$$' $(BIST_BUILD)/netlist.log | grep -v ': BIST .* pass$$' | tail -n 40; \
	  python3 $(PROJECT_ROOT)/tests/bist/check_bist.py $(BIST_BUILD)/netlist.log --macros $(BIST_MACROS) \
	    --limit $(BIST_CYCLE_LIMIT) || status=1; \
	  if [ $$status -ne 0 ]; then echo "$@: failed, see $(BIST_BUILD)/netlist.log"; exit 1; fi

# share of SLVT cells, of the partition alone and of the whole top
SLVT_PART ?= $(firstword $(wildcard $(PART_BUILD)/final.def) $(PART_BUILD)/placed.def)
SLVT_TOP ?= $(firstword $(wildcard $(TOP_BUILD)/final.def) $(TOP_BUILD)/placed.def)

slvt-share:
	$(call need,$(SLVT_PART) $(SLVT_TOP))
	python3 $(PROJECT_ROOT)/scripts/slvt_share.py $(SLVT_PART)
	python3 $(PROJECT_ROOT)/scripts/slvt_share.py $(SLVT_TOP) --block efd_part=$(SLVT_PART)

# static drop at 1.25 times the peak workload, on each level's share and on their sum
IR_PART_DB ?= $(firstword $(wildcard $(PART_RESULTS)/6_final.odb) $(PART_RESULTS)/3_place.odb)
IR_TOP_DB ?= $(firstword $(wildcard $(TOP_RESULTS)/6_final.odb) $(TOP_RESULTS)/3_place.odb)
IR_PART_SPEF ?= $(if $(filter %/6_final.odb,$(IR_PART_DB)),$(PART_RESULTS)/6_final.spef)
IR_TOP_SPEF ?= $(if $(filter %/6_final.odb,$(IR_TOP_DB)),$(TOP_RESULTS)/6_final.spef)
IR_BUILD := $(CHECKS_BUILD)/ir

# Each level's limit is its share of the drop at peak (0.4% and 2.0%) times 1.25, and the two levels
# together must stay within the specification's 3%.
IR_SETTINGS = PLATFORM_DIR=$(ASAP7_DIR) IR_VOLTS=0.70 IR_SCALE=1.25 IR_TOTAL_LIMIT_PCT=3.0

ir-report:
	$(call need,$(IR_PART_DB) $(IR_TOP_DB) $(IR_PART_SPEF) $(IR_TOP_SPEF) $(PART_VIEWS)/efd_part_typical.lib)
	@mkdir -p $(IR_BUILD)
	@rm -f $(IR_BUILD)/efd_part.txt $(IR_BUILD)/efd_top.txt
	$(IR_SETTINGS) IR_LEVEL=partition IR_DB=$(IR_PART_DB) IR_SPEF=$(IR_PART_SPEF) IR_LIBS="$(PART_LIBS_typical)" \
	  IR_SDC=$(PART_SDC) IR_LIMIT_PCT=0.5 IR_DIR=$(IR_BUILD)/efd_part IR_REPORT=$(IR_BUILD)/efd_part.txt \
	  $(PNR_RUN) $(PROJECT_ROOT)/scripts/ir_report.tcl > $(IR_BUILD)/efd_part.log 2>&1 || \
	{ tail -20 $(IR_BUILD)/efd_part.log; exit 1; }
	@cat $(IR_BUILD)/efd_part.txt
	$(IR_SETTINGS) IR_LEVEL=top IR_DB=$(IR_TOP_DB) IR_SPEF=$(IR_TOP_SPEF) \
	  IR_LIBS="$(PART_LIBS_typical) $(PART_VIEWS)/efd_part_typical.lib" IR_SDC=$(TOP_SDC) IR_LIMIT_PCT=2.5 \
	  IR_PARTITION_REPORT=$(IR_BUILD)/efd_part.txt IR_BUMP_PITCH=50 IR_BUMP_PAD=16 IR_BUMP_COLUMNS=8 \
	  IR_DIR=$(IR_BUILD)/efd_top IR_REPORT=$(IR_BUILD)/efd_top.txt \
	  $(PNR_RUN) $(PROJECT_ROOT)/scripts/ir_report.tcl > $(IR_BUILD)/efd_top.log 2>&1 || \
	{ tail -20 $(IR_BUILD)/efd_top.log; exit 1; }
	@cat $(IR_BUILD)/efd_top.txt

# flat timing across the hierarchy from the routed netlists and parasitics; a level without parasitics
# is given as FLAT_TOP_SPEF=none or FLAT_PART_SPEF=none
FLAT_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
FLAT_PART_DB ?= $(PART_RESULTS)/6_final.odb
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_PART_SPEF ?= $(PART_RESULTS)/6_final.spef
FLAT_MODES ?= func mbist shift capture
FLAT_BUILD := $(CHECKS_BUILD)/flat

flat-timing:
	$(call need,$(FLAT_TOP_DB) $(FLAT_PART_DB) $(filter-out none,$(FLAT_TOP_SPEF) $(FLAT_PART_SPEF)))
	@rm -f $(FLAT_BUILD)/report.txt
	$(call write_netlist,$(FLAT_PART_DB),$(FLAT_BUILD)/efd_part.v)
	$(call write_netlist,$(FLAT_TOP_DB),$(FLAT_BUILD)/efd_top.v)
	FLAT_TOOL_SETUP=$(PNR_TIMING_SETUP) FLAT_TOP_NETLIST=$(FLAT_BUILD)/efd_top.v FLAT_PART_NETLIST=$(FLAT_BUILD)/efd_part.v \
	  FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_PART_SPEF=$(FLAT_PART_SPEF) FLAT_SLOW_LIBS="$(PART_LIBS_slow)" \
	  FLAT_FAST_LIBS="$(PART_LIBS_fast)" FLAT_SDC=$(TOP_SDC) FLAT_MODES="$(FLAT_MODES)" \
	  FLAT_REPORT=$(FLAT_BUILD)/report.txt \
	  $(PNR_RUN) $(PROJECT_ROOT)/scripts/flat_timing.tcl > $(FLAT_BUILD)/flat_timing.log 2>&1; status=$$?; \
	  if [ -f $(FLAT_BUILD)/report.txt ]; then cat $(FLAT_BUILD)/report.txt; else tail -20 $(FLAT_BUILD)/flat_timing.log; fi; \
	  exit $$status

checks: xcheck xcheck-netlist xcheck-final scan-part scan-top bist-netlist slvt-share ir-report flat-timing

.DEFAULT_GOAL := $(CHECKS_SAVED_GOAL)

PROJECT_ROOT ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ifndef PNR_RUN
include $(PROJECT_ROOT)/tools/flow.mk
endif
PART_SAVED_GOAL := $(.DEFAULT_GOAL)

FLOW_HOME ?= /opt/orfs/flow
ASAP7_DIR := $(FLOW_HOME)/platforms/asap7

PART_BUILD := $(PROJECT_ROOT)/build/efd_part
PART_STAMPS := $(PART_BUILD)/stamps
PART_WORK := $(PART_BUILD)/orfs
PART_RESULTS := $(PART_WORK)/results/asap7/efd_part/base
PART_REPORTS := $(PART_WORK)/reports/asap7/efd_part/base
PART_CONFIG := $(PROJECT_ROOT)/flow/efd_part/config.mk
PART_SDC ?= $(PROJECT_ROOT)/sdc/efd_part.sdc
PART_RTL := $(addprefix $(PROJECT_ROOT)/rtl/,efd_part.v efd_bank.v efd_release.v efd_enq_stage.v efd_mbist.v efd_sram.v efd_clock_gate.v)

.DELETE_ON_ERROR:

.PHONY: efd_part-synth efd_part-floorplan efd_part-place efd_part-def efd_part-report efd_part-image efd_part-check FORCE

# a stamp holds the content hash of a stage's inputs and is rewritten only when that changes,
# so a stage is redone on a change of content, never on a new time alone
define content_stamp
	@mkdir -p $(@D)
	@{ echo '$(2)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; $(3) fi
endef

# synthesis
PART_SYNTH_LIBS := $(foreach vt,L R SL,$(addprefix $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)VT_SS_nldm_211120.lib.gz INVBUF_$(vt)VT_SS_nldm_220122.lib.gz OA_$(vt)VT_SS_nldm_211120.lib.gz \
  SEQ_$(vt)VT_SS_nldm_220123.lib SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)) \
  $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib
PART_SYNTH_LEFS := $(ASAP7_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(ASAP7_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(ASAP7_DIR)/lef/fakeregfile_128x64.lef
PART_SYNTH_EFFORT ?= medium

$(PART_STAMPS)/synth.sha: FORCE
	$(call content_stamp,$(PART_RTL) $(PART_SDC) $(SYNTH_SCRIPT),$(PART_SYNTH_LIBS) $(PART_SYNTH_EFFORT))

$(PART_BUILD)/synth.v: $(PART_STAMPS)/synth.sha
	@mkdir -p $(PART_BUILD)/synth
	cd $(PART_BUILD)/synth && \
	SYNTH_TOP=efd_part SYNTH_SOURCES="$(PART_RTL)" SYNTH_SDC=$(PART_SDC) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	SYNTH_LIBS="$(PART_SYNTH_LIBS)" SYNTH_LEFS="$(PART_SYNTH_LEFS)" SYNTH_EFFORT=$(PART_SYNTH_EFFORT) \
	SYNTH_REPORTS=$(PART_BUILD)/synth SYNTH_NETLIST=$@ NUM_CORES=$(NUM_CORES) \
	$(call SYNTH_RUN,$(PART_BUILD)/synth/run.json) > $(PART_BUILD)/synth/synth.log 2>&1 || \
	{ tail -20 $(PART_BUILD)/synth/synth.log; exit 1; }

efd_part-synth: $(PART_BUILD)/synth.v

# the layout flow starts from the netlist; it is copied in only when its content changes
$(PART_RESULTS)/1_2_yosys.v: $(PART_BUILD)/synth.v
	@mkdir -p $(@D)
	@cmp -s $< $@ || { cp $< $@; rm -f $(PART_RESULTS)/1_synth.odb; }

$(PART_RESULTS)/1_2_yosys.sdc: $(PART_SDC)
	@mkdir -p $(@D)
	@cmp -s $< $@ || { cp $< $@; rm -f $(PART_RESULTS)/1_synth.odb; }

# the flow's own rules go by time; -o keeps them from remaking the netlist and its constraints
PART_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(PART_CONFIG) \
  WORK_HOME=$(PART_WORK) $(ORFS_TOOL_ARGS) \
  -o $(PART_RESULTS)/1_2_yosys.v -o $(PART_RESULTS)/1_2_yosys.sdc

PART_FLOORPLAN_INPUTS := $(PART_CONFIG) $(addprefix $(PROJECT_ROOT)/flow/,efd_part/floorplan.tcl efd_part/pins.tcl \
  efd_part/pdn.tcl scripts/scan_swap.tcl) $(PROJECT_ROOT)/tools/flow.mk
PART_PLACE_INPUTS := $(addprefix $(PROJECT_ROOT)/flow/,efd_part/global_place.tcl scripts/place_clock_gates.tcl \
  scripts/scan_stitch.tcl)

$(PART_STAMPS)/floorplan.sha: FORCE
	$(call content_stamp,$(PART_FLOORPLAN_INPUTS),$(FLOW_HOME),rm -f $(PART_RESULTS)/2_1_floorplan.odb;)

$(PART_STAMPS)/place.sha: FORCE
	$(call content_stamp,$(PART_PLACE_INPUTS),,rm -f $(PART_RESULTS)/3_3_place_gp.odb;)

$(PART_RESULTS)/2_floorplan.odb: $(PART_RESULTS)/1_2_yosys.v $(PART_RESULTS)/1_2_yosys.sdc $(PART_STAMPS)/floorplan.sha
	$(PART_ORFS) $@

$(PART_RESULTS)/3_place.odb: $(PART_RESULTS)/2_floorplan.odb $(PART_STAMPS)/place.sha
	$(PART_ORFS) $@ $(PART_RESULTS)/3_place.sdc

efd_part-floorplan: $(PART_RESULTS)/2_floorplan.odb
efd_part-place: $(PART_RESULTS)/3_place.odb

# views of the placed partition, written in the flow's own session setup
$(PART_BUILD)/placed.def: $(PART_RESULTS)/3_place.odb $(PROJECT_ROOT)/flow/scripts/write_def.tcl
	DEF=$@ $(PART_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_write_def > /dev/null

$(PART_BUILD)/place_report.txt: $(PART_RESULTS)/3_place.odb $(PROJECT_ROOT)/flow/scripts/place_report.tcl $(PART_SDC)
	REPORT=$@ PART_SDC=$(PART_SDC) $(PART_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/place_report.tcl RUN_LOG_NAME_STEM=3_place_report > /dev/null

$(PART_BUILD)/placed.png: $(PART_BUILD)/placed.def $(PROJECT_ROOT)/flow/scripts/layout_image.tcl
	LEFS="$(PART_SYNTH_LEFS)" DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init \
	  $(PROJECT_ROOT)/flow/scripts/layout_image.tcl > $(PART_BUILD)/placed_image.log 2>&1 || \
	{ tail -20 $(PART_BUILD)/placed_image.log; exit 1; }

efd_part-def: $(PART_BUILD)/placed.def
efd_part-report: $(PART_BUILD)/place_report.txt
efd_part-image: $(PART_BUILD)/placed.png

efd_part-check: $(PART_BUILD)/placed.def
	python3 $(PROJECT_ROOT)/scripts/check_floorplan.py --def $< --config $(PART_CONFIG) \
	  $(addprefix --lef ,$(PART_SYNTH_LEFS))

FORCE:

.DEFAULT_GOAL := $(PART_SAVED_GOAL)

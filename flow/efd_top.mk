EFD_TOP_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
PROJECT_ROOT ?= $(abspath $(dir $(EFD_TOP_MK))/..)
ifndef PART_BUILD
include $(PROJECT_ROOT)/flow/efd_part.mk
endif

TOP_BUILD := $(PROJECT_ROOT)/build/efd_top
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_WORK := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_WORK)/results/asap7/efd_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/efd_top/base
TOP_CONFIG := $(PROJECT_ROOT)/flow/efd_top/config.mk
TOP_SDC ?= $(PROJECT_ROOT)/sdc/efd_top.sdc
TOP_RTL := $(addprefix $(PROJECT_ROOT)/rtl/,efd_sync.v efd_reset_sync.v efd_clock_gate.v efd_sram.v efd_mbist.v \
  efd_hash.v efd_epoch.v efd_tap.v efd_axi_regs.v efd_flow_notice.v efd_flow_pipe.v efd_flow_table.v efd_top.v)

.PHONY: efd_top-synth efd_top-floorplan efd_top-place efd_top-def efd_top-report efd_top-ir efd_top-image

# the partition's abstract and timing views come from its own flow
PART_VIEW_FILES := $(addprefix $(PART_VIEWS)/,efd_part.lef efd_part_slow.lib efd_part_typical.lib efd_part_fast.lib)

# synthesis: the partition is a library cell, from its slow view
TOP_SYNTH_LIBS := $(PART_SYNTH_LIBS) $(PART_VIEWS)/efd_part_slow.lib
TOP_SYNTH_LEFS := $(PART_SYNTH_LEFS) $(PART_VIEWS)/efd_part.lef
TOP_SYNTH_EFFORT ?= medium

$(TOP_STAMPS)/synth.sha: FORCE $(PART_VIEWS)/efd_part_slow.lib $(PART_VIEWS)/efd_part.lef
	$(call content_stamp,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) $(PART_VIEWS)/efd_part_slow.lib,$(TOP_SYNTH_LIBS) $(TOP_SYNTH_EFFORT))

$(TOP_BUILD)/synth.v: $(TOP_STAMPS)/synth.sha
	@mkdir -p $(TOP_BUILD)/synth
	cd $(TOP_BUILD)/synth && \
	SYNTH_TOP=efd_top SYNTH_SOURCES="$(TOP_RTL)" SYNTH_SDC=$(TOP_SDC) SYNTH_SDC_DIR=$(SYNTH_SDC_DIR) \
	SYNTH_LIBS="$(TOP_SYNTH_LIBS)" SYNTH_LEFS="$(TOP_SYNTH_LEFS)" SYNTH_EFFORT=$(TOP_SYNTH_EFFORT) \
	SYNTH_REPORTS=$(TOP_BUILD)/synth SYNTH_NETLIST=$@ NUM_CORES=$(NUM_CORES) \
	$(call SYNTH_RUN,$(TOP_BUILD)/synth/run.json) > $(TOP_BUILD)/synth/synth.log 2>&1 || \
	{ tail -20 $(TOP_BUILD)/synth/synth.log; exit 1; }

efd_top-synth: $(TOP_BUILD)/synth.v

# layout flow from the netlist, copied in only when its content changes
$(TOP_RESULTS)/1_2_yosys.v: $(TOP_BUILD)/synth.v
	@mkdir -p $(@D)
	@cmp -s $< $@ || { cp $< $@; rm -f $(TOP_RESULTS)/1_synth.odb; }

$(TOP_RESULTS)/1_2_yosys.sdc: $(TOP_SDC)
	@mkdir -p $(@D)
	@cmp -s $< $@ || { cp $< $@; rm -f $(TOP_RESULTS)/1_synth.odb; }

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) PART_VIEWS=$(PART_VIEWS) $(ORFS_TOOL_ARGS) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

TOP_FLOORPLAN_INPUTS := $(TOP_CONFIG) $(addprefix $(PROJECT_ROOT)/flow/,efd_top/floorplan.tcl efd_top/pins.tcl \
  efd_top/pdn.tcl scripts/scan_swap.tcl) $(PART_VIEWS)/efd_part.lef $(PROJECT_ROOT)/tools/flow.mk
TOP_PLACE_INPUTS := $(addprefix $(PROJECT_ROOT)/flow/efd_top/,regions.tcl enqueue_routing.tcl scan_stitch.tcl) $(PART_VIEW_FILES)

$(TOP_STAMPS)/floorplan.sha: FORCE $(PART_VIEWS)/efd_part.lef
	$(call content_stamp,$(TOP_FLOORPLAN_INPUTS),$(FLOW_HOME),rm -f $(TOP_RESULTS)/2_1_floorplan.odb;)

$(TOP_STAMPS)/place.sha: FORCE $(PART_VIEW_FILES)
	$(call content_stamp,$(TOP_PLACE_INPUTS),,rm -f $(TOP_RESULTS)/3_1_place_gp_skip_io.odb;)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_2_yosys.sdc $(TOP_STAMPS)/floorplan.sha
	$(TOP_ORFS) $@

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place.sha
	$(TOP_ORFS) $@ $(TOP_RESULTS)/3_place.sdc

efd_top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
efd_top-place: $(TOP_RESULTS)/3_place.odb

# placed views: the DEF, timing at the slow corner, drop from the bumps at the typical corner, a picture
$(TOP_BUILD)/placed.def: $(TOP_RESULTS)/3_place.odb $(PROJECT_ROOT)/flow/scripts/write_def.tcl
	DEF=$@ $(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/scripts/write_def.tcl RUN_LOG_NAME_STEM=3_write_def > /dev/null

$(TOP_BUILD)/place_report.txt: $(TOP_RESULTS)/3_place.odb $(PROJECT_ROOT)/flow/efd_top/place_report.tcl
	REPORT=$@ TOP_SDC=$(TOP_SDC) $(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/efd_top/place_report.tcl RUN_LOG_NAME_STEM=3_place_report > /dev/null

# drop at the typical corner (0.70 V) from bumps on a 50 um pitch with 16 um pads; a partition counts as the
# specification's estimate of its peak power
TOP_IR_VOLTS ?= 0.70
TOP_BUMP_PITCH ?= 50
TOP_BUMP_PAD ?= 16
TOP_PARTITION_MW ?= 31

$(TOP_BUILD)/ir_report.txt: $(TOP_RESULTS)/3_place.odb $(PROJECT_ROOT)/flow/efd_top/ir_drop.tcl $(PART_VIEWS)/efd_part_typical.lib
	@mkdir -p $(TOP_BUILD)/ir
	IR_LIBS="$(PART_LIBS_typical) $(PART_VIEWS)/efd_part_typical.lib" IR_DB=$< IR_SDC=$(TOP_SDC) \
	IR_DIR=$(TOP_BUILD)/ir REPORT=$@ PLATFORM_DIR=$(ASAP7_DIR) IR_VOLTS=$(TOP_IR_VOLTS) \
	BUMP_PITCH=$(TOP_BUMP_PITCH) BUMP_PAD=$(TOP_BUMP_PAD) IR_PARTITION_MW=$(TOP_PARTITION_MW) \
	$(PNR_RUN) $(PROJECT_ROOT)/flow/efd_top/ir_drop.tcl > $(TOP_BUILD)/ir/ir.log 2>&1 || \
	{ tail -20 $(TOP_BUILD)/ir/ir.log; exit 1; }

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.def $(PROJECT_ROOT)/flow/scripts/layout_image.tcl
	LEFS="$(TOP_SYNTH_LEFS)" DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init \
	  $(PROJECT_ROOT)/flow/scripts/layout_image.tcl > $(TOP_BUILD)/placed_image.log 2>&1 || \
	{ tail -20 $(TOP_BUILD)/placed_image.log; exit 1; }

efd_top-def: $(TOP_BUILD)/placed.def
efd_top-report: $(TOP_BUILD)/place_report.txt
efd_top-ir: $(TOP_BUILD)/ir_report.txt
efd_top-image: $(TOP_BUILD)/placed.png

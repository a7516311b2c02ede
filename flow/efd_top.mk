EFD_TOP_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
PROJECT_ROOT ?= $(abspath $(dir $(EFD_TOP_MK))/..)
ifndef PART_BUILD
include $(PROJECT_ROOT)/flow/efd_part.mk
endif
include $(PROJECT_ROOT)/tools/route.mk

TOP_BUILD ?= $(PROJECT_ROOT)/build/efd_top
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_WORK := $(TOP_BUILD)/orfs
TOP_RESULTS := $(TOP_WORK)/results/asap7/efd_top/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/efd_top/base
TOP_CONFIG := $(PROJECT_ROOT)/flow/efd_top/config.mk
TOP_SDC ?= $(PROJECT_ROOT)/sdc/efd_top.sdc
TOP_RTL := $(addprefix $(PROJECT_ROOT)/rtl/,efd_sync.v efd_reset_sync.v efd_clock_gate.v efd_sram.v efd_mbist.v \
  efd_hash.v efd_epoch.v efd_tap.v efd_axi_regs.v efd_flow_notice.v efd_flow_pipe.v efd_flow_table.v efd_top.v)

.PHONY: efd_top-synth efd_top-floorplan efd_top-place efd_top-def efd_top-report efd_top-ir efd_top-image \
  efd_top-cts efd_top-route efd_top-eco efd_top-final efd_top-clock-report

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

TOP_PART_GDS := $(TOP_BUILD)/efd_part_merge.gds

# The router repeats a run exactly only at one thread count, and the top's detailed route converged at four
# (at eight it was still at twelve violations after an hour), so every stage of the top runs on four threads
# and a change of the count redoes the top from its floorplan.
TOP_TOOL_ARGS ?= NUM_CORES=4

TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) \
  WORK_HOME=$(TOP_WORK) PART_VIEWS=$(PART_VIEWS) PART_GDS=$(TOP_PART_GDS) $(ORFS_TOOL_ARGS) $(TOP_TOOL_ARGS) \
  -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

TOP_FLOORPLAN_INPUTS := $(TOP_CONFIG) $(addprefix $(PROJECT_ROOT)/flow/,efd_top/floorplan.tcl efd_top/pins.tcl \
  efd_top/pdn.tcl efd_top/fastroute.tcl scripts/scan_swap.tcl) $(PART_VIEWS)/efd_part.lef $(PROJECT_ROOT)/tools/flow.mk
TOP_PLACE_INPUTS := $(addprefix $(PROJECT_ROOT)/flow/efd_top/,regions.tcl enqueue_routing.tcl scan_stitch.tcl \
  cell_padding.tcl) $(PART_VIEW_FILES) $(PROJECT_ROOT)/tools/router_settings.tcl

$(TOP_STAMPS)/floorplan.sha: FORCE $(PART_VIEWS)/efd_part.lef
	$(call content_stamp,$(TOP_FLOORPLAN_INPUTS),$(FLOW_HOME) $(TOP_TOOL_ARGS),rm -f $(TOP_RESULTS)/2_1_floorplan.odb;)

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
# Eight columns, centred on the die, put one within 5 um of each partition's centre line, where sign-off
# draws the partition's current; the nine that would fit leave those lines 20 um from the nearest column.
TOP_BUMP_COLUMNS ?= 8
TOP_PARTITION_MW ?= 31

$(TOP_BUILD)/ir_report.txt: $(TOP_RESULTS)/3_place.odb $(PROJECT_ROOT)/flow/efd_top/ir_drop.tcl $(PART_VIEWS)/efd_part_typical.lib
	@mkdir -p $(TOP_BUILD)/ir
	IR_LIBS="$(PART_LIBS_typical) $(PART_VIEWS)/efd_part_typical.lib" IR_DB=$< IR_SDC=$(TOP_SDC) \
	IR_DIR=$(TOP_BUILD)/ir REPORT=$@ PLATFORM_DIR=$(ASAP7_DIR) IR_VOLTS=$(TOP_IR_VOLTS) \
	BUMP_PITCH=$(TOP_BUMP_PITCH) BUMP_PAD=$(TOP_BUMP_PAD) BUMP_COLUMNS=$(TOP_BUMP_COLUMNS) IR_PARTITION_MW=$(TOP_PARTITION_MW) \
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

# clock tree and the repair behind it
TOP_CTS_INPUTS := $(addprefix $(PROJECT_ROOT)/flow/,efd_top/pre_cts.tcl efd_top/cts.tcl efd_top/constraints.tcl \
  efd_top/clock_balance.tcl efd_top/descriptor_clock.tcl efd_top/cell_padding.tcl \
  scripts/macro_clock_attach.tcl scripts/hold_cells.tcl) $(TOP_SDC)

$(TOP_STAMPS)/cts.sha: FORCE
	$(call content_stamp,$(TOP_CTS_INPUTS),,rm -f $(TOP_RESULTS)/4_1_cts.odb;)

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts.sha
	$(TOP_ORFS) $@ $(TOP_RESULTS)/4_cts.sdc

efd_top-cts: $(TOP_RESULTS)/4_cts.odb

# global route with its repair, detailed route and filler cells
TOP_ROUTE_INPUTS := $(addprefix $(PROJECT_ROOT)/flow/efd_top/,global_route.tcl cell_padding.tcl detail_route.tcl \
  detail_route_done.tcl) $(PROJECT_ROOT)/tools/router_settings.tcl $(PROJECT_ROOT)/flow/scripts/hold_cells.tcl

# The router reaches about a dozen markers at the spine's centre within minutes and then holds there, so the
# detailed route ends after 15 minutes and the ECO stage clears the markers.
TOP_ROUTE_SECONDS ?= 900

$(TOP_STAMPS)/route.sha: FORCE
	$(call content_stamp,$(TOP_ROUTE_INPUTS),$(TOP_TOOL_ARGS) $(TOP_ROUTE_SECONDS),rm -f $(TOP_RESULTS)/5_1_grt.odb;)

$(TOP_RESULTS)/5_3_fillcell.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/route.sha
	$(TOP_ORFS) $(call pnr_route_limit,$(TOP_ROUTE_SECONDS)) $@ $(TOP_RESULTS)/5_1_grt.sdc

efd_top-route: $(TOP_RESULTS)/5_3_fillcell.odb

# repair of what routing leaves, on the routed database; it writes the database that the final stage reads
TOP_ECO_INPUTS := $(addprefix $(PROJECT_ROOT)/flow/efd_top/,eco.tcl constraints.tcl cell_padding.tcl detail_route.tcl \
  detail_route_done.tcl) $(PROJECT_ROOT)/flow/scripts/hold_cells.tcl

$(TOP_STAMPS)/eco.sha: FORCE
	$(call content_stamp,$(TOP_ECO_INPUTS),,rm -f $(TOP_RESULTS)/5_route.odb;)

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_STAMPS)/eco.sha
	rm -f $@
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/efd_top/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null
	@test -f $@ || { tail -20 $(TOP_WORK)/logs/asap7/efd_top/base/5_4_eco.log; exit 1; }

efd_top-eco: $(TOP_RESULTS)/5_route.odb

# final database, its DEF, parasitics and GDS with the partition's layout in each instance
TOP_FINAL_INPUTS := $(addprefix $(PROJECT_ROOT)/flow/efd_top/,final_rc.tcl final_report.tcl)

$(TOP_STAMPS)/final.sha: FORCE
	$(call content_stamp,$(TOP_FINAL_INPUTS),,rm -f $(TOP_RESULTS)/6_final.odb;)

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/final.sha
	rm -f $@
	$(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > /dev/null
	@test -f $@ || { tail -20 $(TOP_WORK)/logs/asap7/efd_top/base/6_report.log; exit 1; }

# the partition's layout for the merge, without its own copies of the library cells
TOP_LIBRARY_GDS := $(foreach vt,L R SL,$(ASAP7_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(TOP_STAMPS)/part_gds.sha: FORCE
	$(call content_stamp,$(PART_BUILD)/final.gds $(PROJECT_ROOT)/flow/efd_top/partition_gds.py,$(TOP_LIBRARY_GDS),)

# the script needs Python with the klayout module
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

$(TOP_PART_GDS): $(TOP_STAMPS)/part_gds.sha
	$(KLAYOUT_PYTHON) $(PROJECT_ROOT)/flow/efd_top/partition_gds.py --partition $(PART_BUILD)/final.gds \
	  $(addprefix --library ,$(TOP_LIBRARY_GDS)) --output $@

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(TOP_PART_GDS)
	$(TOP_ORFS) do-gds > /dev/null

$(TOP_BUILD)/final.def: $(TOP_RESULTS)/6_final.odb
	cp $(TOP_RESULTS)/6_final.def $@

$(TOP_BUILD)/final.gds: $(TOP_RESULTS)/6_final.gds
	cp $< $@

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.def $(PROJECT_ROOT)/flow/scripts/layout_image.tcl
	LEFS="$(TOP_SYNTH_LEFS)" DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init \
	  $(PROJECT_ROOT)/flow/scripts/layout_image.tcl > $(TOP_BUILD)/final_image.log 2>&1 || \
	{ tail -20 $(TOP_BUILD)/final_image.log; exit 1; }

efd_top-final: $(TOP_BUILD)/final.def $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.png

# latency and skew of the routed trees, one session a corner
$(TOP_BUILD)/clock_report.txt: $(TOP_RESULTS)/6_final.odb $(PROJECT_ROOT)/flow/efd_top/clock_report.tcl $(TOP_SDC) $(PART_VIEW_FILES)
	rm -f $@
	$(foreach corner,$(PART_CORNERS), \
	CLOCK_CORNER=$(corner) CLOCK_LIBS="$(PART_LIBS_$(corner)) $(PART_VIEWS)/efd_part_$(corner).lib" CLOCK_DB=$< \
	CLOCK_SPEF=$(TOP_RESULTS)/6_final.spef CLOCK_SDC=$(TOP_SDC) CLOCK_REPORT=$@ PLATFORM_DIR=$(ASAP7_DIR) \
	$(PNR_RUN) $(PROJECT_ROOT)/flow/efd_top/clock_report.tcl > $(TOP_BUILD)/clock_$(corner).log 2>&1 || \
	{ tail -20 $(TOP_BUILD)/clock_$(corner).log; exit 1; };)

efd_top-clock-report: $(TOP_BUILD)/clock_report.txt

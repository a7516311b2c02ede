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

.PHONY: efd_part-synth efd_part-floorplan efd_part-place efd_part-cts efd_part-route efd_part-eco efd_part-final \
  efd_part-clock-report efd_part-views efd_part-final-image efd_part-def efd_part-report efd_part-image efd_part-check FORCE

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
  efd_part/pdn.tcl efd_part/macro_ties.tcl scripts/scan_swap.tcl) $(PROJECT_ROOT)/tools/flow.mk
PART_PLACE_INPUTS := $(addprefix $(PROJECT_ROOT)/flow/,efd_part/router.tcl efd_part/global_place.tcl \
  scripts/place_clock_gates.tcl scripts/scan_stitch.tcl) $(PROJECT_ROOT)/tools/router_settings.tcl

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

# clock tree and the timing repair behind it
PART_CTS_INPUTS := $(addprefix $(PROJECT_ROOT)/flow/,efd_part/pre_cts.tcl efd_part/cts.tcl efd_part/enqueue_clock.tcl \
  efd_part/constraints.tcl scripts/macro_clock_detach.tcl scripts/macro_clock_attach.tcl scripts/hold_cells.tcl) $(PART_SDC)

$(PART_STAMPS)/cts.sha: FORCE
	$(call content_stamp,$(PART_CTS_INPUTS),,rm -f $(PART_RESULTS)/4_1_cts.odb;)

$(PART_RESULTS)/4_cts.odb: $(PART_RESULTS)/3_place.odb $(PART_STAMPS)/cts.sha
	$(PART_ORFS) $@ $(PART_RESULTS)/4_cts.sdc

efd_part-cts: $(PART_RESULTS)/4_cts.odb

# global route with its repair, antennas, detailed route and filler cells
PART_ROUTE_INPUTS := $(addprefix $(PROJECT_ROOT)/flow/efd_part/,router.tcl global_route.tcl detail_route.tcl detail_route_done.tcl) \
  $(PROJECT_ROOT)/flow/scripts/hold_cells.tcl \
  $(PROJECT_ROOT)/tools/router_settings.tcl

$(PART_STAMPS)/route.sha: FORCE
	$(call content_stamp,$(PART_ROUTE_INPUTS),,rm -f $(PART_RESULTS)/5_1_grt.odb;)

$(PART_RESULTS)/5_3_fillcell.odb: $(PART_RESULTS)/4_cts.odb $(PART_STAMPS)/route.sha
	$(PART_ORFS) $@ $(PART_RESULTS)/5_1_grt.sdc

efd_part-route: $(PART_RESULTS)/5_3_fillcell.odb

# repair of what routing leaves, on the routed database; it writes the database that the final stage reads
PART_ECO_INPUTS := $(addprefix $(PROJECT_ROOT)/flow/efd_part/,eco.tcl constraints.tcl detail_route.tcl detail_route_done.tcl) \
  $(PROJECT_ROOT)/flow/scripts/hold_cells.tcl

$(PART_STAMPS)/eco.sha: FORCE
	$(call content_stamp,$(PART_ECO_INPUTS),,rm -f $(PART_RESULTS)/5_route.odb;)

$(PART_RESULTS)/5_route.odb: $(PART_RESULTS)/5_3_fillcell.odb $(PART_STAMPS)/eco.sha
	rm -f $@
	$(PART_ORFS) run RUN_SCRIPT=$(PROJECT_ROOT)/flow/efd_part/eco.tcl RUN_LOG_NAME_STEM=5_4_eco > /dev/null
	@test -f $@ || { tail -20 $(PART_WORK)/logs/asap7/efd_part/base/5_4_eco.log; exit 1; }

efd_part-eco: $(PART_RESULTS)/5_route.odb

# final database, its DEF, parasitics and GDS
PART_FINAL_INPUTS := $(PROJECT_ROOT)/flow/efd_part/final_report.tcl

$(PART_STAMPS)/final.sha: FORCE
	$(call content_stamp,$(PART_FINAL_INPUTS),,rm -f $(PART_RESULTS)/6_final.odb;)

$(PART_RESULTS)/6_final.odb: $(PART_RESULTS)/5_route.odb $(PART_STAMPS)/final.sha
	rm -f $@
	$(PART_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report > /dev/null
	@test -f $@ || { tail -20 $(PART_WORK)/logs/asap7/efd_part/base/6_report.log; exit 1; }

$(PART_RESULTS)/6_final.gds: $(PART_RESULTS)/6_final.odb
	$(PART_ORFS) do-gds > /dev/null

$(PART_BUILD)/final.def: $(PART_RESULTS)/6_final.odb
	cp $(PART_RESULTS)/6_final.def $@

$(PART_BUILD)/final.gds: $(PART_RESULTS)/6_final.gds
	cp $< $@

efd_part-final: $(PART_BUILD)/final.def $(PART_BUILD)/final.gds

# libraries of one corner, every threshold voltage and the macro
part_corner_libs = $(foreach vt,L R SL,$(addprefix $(ASAP7_DIR)/lib/NLDM/asap7sc7p5t_, \
  AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)VT_$(1)_nldm_220123.lib SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz)) \
  $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib
PART_CORNERS := slow typical fast
PART_LIBS_slow := $(call part_corner_libs,SS)
PART_LIBS_typical := $(call part_corner_libs,TT)
PART_LIBS_fast := $(call part_corner_libs,FF)

# skew, insertion delay and clock slew of the routed tree, one session a corner
$(PART_BUILD)/clock_report.txt: $(PART_RESULTS)/6_final.odb $(PROJECT_ROOT)/flow/scripts/clock_report.tcl $(PART_SDC)
	rm -f $@
	$(foreach corner,$(PART_CORNERS), \
	CLOCK_CORNER=$(corner) CLOCK_LIBS="$(PART_LIBS_$(corner))" CLOCK_DB=$< CLOCK_SPEF=$(PART_RESULTS)/6_final.spef \
	CLOCK_SDC=$(PART_SDC) CLOCK_REPORT=$@ PLATFORM_DIR=$(ASAP7_DIR) \
	$(PNR_RUN) $(PROJECT_ROOT)/flow/scripts/clock_report.tcl > $(PART_BUILD)/clock_$(corner).log 2>&1 || \
	{ tail -20 $(PART_BUILD)/clock_$(corner).log; exit 1; };)

efd_part-clock-report: $(PART_BUILD)/clock_report.txt

# abstract and timing views of the routed partition: one LEF, and a Liberty view for each corner
# written in a session of its own
PART_VIEWS ?= $(PART_BUILD)/views
PART_VIEW_SOURCE ?= $(PART_RESULTS)/6_final.odb
PART_VIEW_SCRIPT := $(PROJECT_ROOT)/flow/scripts/partition_views.tcl
PART_VIEW_SPEF ?= $(PART_RESULTS)/6_final.spef

part_routed_view = @mkdir -p $(PART_VIEWS); \
  VIEW_DB=$(PART_VIEW_SOURCE) VIEW_SPEF=$(PART_VIEW_SPEF) VIEW_SDC=$(PART_SDC) PLATFORM_DIR=$(ASAP7_DIR) \
  VIEW_CORNER=$(1) VIEW_LIBS="$(PART_LIBS_$(1))" VIEW_LIB=$(PART_VIEWS)/efd_part_$(1).lib VIEW_LEF=$(2) \
  $(PNR_RUN) $(PART_VIEW_SCRIPT) > $(PART_VIEWS)/efd_part_$(1).log 2>&1 || \
  { tail -20 $(PART_VIEWS)/efd_part_$(1).log; exit 1; }

$(PART_VIEWS)/efd_part.lef $(PART_VIEWS)/efd_part_slow.lib &: $(PART_VIEW_SOURCE) $(PART_VIEW_SCRIPT) $(PART_SDC)
	$(call part_routed_view,slow,$(PART_VIEWS)/efd_part.lef)

$(PART_VIEWS)/efd_part_typical.lib: $(PART_VIEW_SOURCE) $(PART_VIEW_SCRIPT) $(PART_SDC)
	$(call part_routed_view,typical,)

$(PART_VIEWS)/efd_part_fast.lib: $(PART_VIEW_SOURCE) $(PART_VIEW_SCRIPT) $(PART_SDC)
	$(call part_routed_view,fast,)

efd_part-views: $(addprefix $(PART_VIEWS)/,efd_part.lef efd_part_slow.lib efd_part_typical.lib efd_part_fast.lib)

# picture of the routed layout
$(PART_BUILD)/final.png: $(PART_BUILD)/final.def $(PROJECT_ROOT)/flow/scripts/layout_image.tcl
	LEFS="$(PART_SYNTH_LEFS)" DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -exit -no_init \
	  $(PROJECT_ROOT)/flow/scripts/layout_image.tcl > $(PART_BUILD)/final_image.log 2>&1 || \
	{ tail -20 $(PART_BUILD)/final_image.log; exit 1; }

efd_part-final-image: $(PART_BUILD)/final.png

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

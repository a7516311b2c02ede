HANDOFF_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
PROJECT_ROOT ?= $(abspath $(dir $(HANDOFF_MK))/..)
ifndef EFD_TOP_MK
include $(PROJECT_ROOT)/flow/efd_top.mk
endif
ifndef CHECKS_MK
include $(PROJECT_ROOT)/tests/checks.mk
endif
HANDOFF_SAVED_GOAL := $(.DEFAULT_GOAL)

HANDOFF ?= $(PROJECT_ROOT)/build/handoff
HANDOFF_WORK ?= $(PROJECT_ROOT)/build/handoff_work
HANDOFF_LEVELS := efd_part efd_top
HANDOFF_MODES := func mbist shift capture
HANDOFF_CORNERS := $(PART_CORNERS)

.PHONY: handoff efd_top-views handoff-views handoff-parasitics handoff-sdc handoff-readback handoff-pins \
  $(foreach level,$(HANDOFF_LEVELS),handoff-pins-$(level) \
    $(foreach corner,$(HANDOFF_CORNERS),handoff-readback-$(level)-$(corner)))

# routed results and constraints of each level
HANDOFF_RESULTS_efd_part := $(PART_RESULTS)
HANDOFF_RESULTS_efd_top := $(TOP_RESULTS)
HANDOFF_PROJECT_SDC_efd_part := $(PART_SDC)
HANDOFF_PROJECT_SDC_efd_top := $(TOP_SDC)
HANDOFF_GDS_efd_part := $(PART_BUILD)/final.gds
HANDOFF_GDS_efd_top := $(TOP_BUILD)/final.gds

# libraries and abstracts that a level's netlist links against at one corner; the top's include the partition
handoff_libs = $(PART_LIBS_$(2)) $(if $(filter efd_top,$(1)),$(PART_VIEWS)/efd_part_$(2).lib)
handoff_lefs = $(if $(filter efd_top,$(1)),$(TOP_SYNTH_LEFS),$(PART_SYNTH_LEFS))

# abstract and timing views of the routed top, written as the partition's are, one corner a session
TOP_VIEWS ?= $(HANDOFF_WORK)/efd_top/views
TOP_VIEW_SDC := $(PROJECT_ROOT)/sdc/efd_top_views.sdc
TOP_VIEW_INPUTS := $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(PART_VIEW_SCRIPT) $(TOP_SDC) $(TOP_VIEW_SDC)

top_routed_view = @mkdir -p $(TOP_VIEWS); \
  VIEW_DB=$(TOP_RESULTS)/6_final.odb VIEW_SPEF=$(TOP_RESULTS)/6_final.spef VIEW_SDC=$(TOP_VIEW_SDC) PLATFORM_DIR=$(ASAP7_DIR) \
  VIEW_CORNER=$(1) VIEW_LIBS="$(call handoff_libs,efd_top,$(1))" VIEW_LIB=$(TOP_VIEWS)/efd_top_$(1).lib VIEW_LEF=$(2) \
  $(PNR_RUN) $(PART_VIEW_SCRIPT) > $(TOP_VIEWS)/efd_top_$(1).log 2>&1 || \
  { tail -20 $(TOP_VIEWS)/efd_top_$(1).log; exit 1; }

$(TOP_VIEWS)/efd_top.lef $(TOP_VIEWS)/efd_top_slow.lib &: $(TOP_VIEW_INPUTS) $(PART_VIEWS)/efd_part_slow.lib
	$(call top_routed_view,slow,$(TOP_VIEWS)/efd_top.lef)

$(TOP_VIEWS)/efd_top_typical.lib: $(TOP_VIEW_INPUTS) $(PART_VIEWS)/efd_part_typical.lib
	$(call top_routed_view,typical,)

$(TOP_VIEWS)/efd_top_fast.lib: $(TOP_VIEW_INPUTS) $(PART_VIEWS)/efd_part_fast.lib
	$(call top_routed_view,fast,)

efd_top-views: $(addprefix $(TOP_VIEWS)/,efd_top.lef efd_top_slow.lib efd_top_typical.lib efd_top_fast.lib)

handoff-views: efd_part-views efd_top-views

# the views that go out, and whose pins are checked; each can be replaced by a file of one's own
HANDOFF_LEF_efd_part ?= $(PART_VIEWS)/efd_part.lef
HANDOFF_LEF_efd_top ?= $(TOP_VIEWS)/efd_top.lef
HANDOFF_LIBS_efd_part ?= $(foreach corner,$(HANDOFF_CORNERS),$(PART_VIEWS)/efd_part_$(corner).lib)
HANDOFF_LIBS_efd_top ?= $(foreach corner,$(HANDOFF_CORNERS),$(TOP_VIEWS)/efd_top_$(corner).lib)

# parasitics of each level at each corner, extracted from the routed database with the kit's rules in a
# session that holds that corner's libraries
# The kit's rules describe a single process corner (model 0), so all three files carry the same wires. They
# differ only in the last digits of a few nets, where the extraction follows the libraries that it reads.
HANDOFF_RC_RULES ?= $(ASAP7_DIR)/rcx_patterns.rules
HANDOFF_RC_MODEL_slow ?= 0
HANDOFF_RC_MODEL_typical ?= 0
HANDOFF_RC_MODEL_fast ?= 0
HANDOFF_RC_SCRIPT := $(PROJECT_ROOT)/flow/scripts/corner_parasitics.tcl

handoff_spef = $(HANDOFF_WORK)/$(1)/parasitics/$(1)_$(2).spef

# constraints of each level, mode and corner with every budget resolved, so that they read without the
# sign-off command (HANDOFF_SDC_LEVEL_MODE_CORNER puts a file of one's own in the place of one)
HANDOFF_SDC_SCRIPT := $(PROJECT_ROOT)/flow/scripts/handoff_sdc.tcl
HANDOFF_READBACK_SCRIPT := $(PROJECT_ROOT)/scripts/sdc_readback.tcl
HANDOFF_PINS_SCRIPT := $(PROJECT_ROOT)/scripts/view_pins.tcl

handoff_sdc_written = $(HANDOFF_WORK)/$(1)/sdc/$(1)_$(2)_$(3).sdc
handoff_sdc = $(or $(HANDOFF_SDC_$(1)_$(2)_$(3)),$(call handoff_sdc_written,$(1),$(2),$(3)))
handoff_sdc_files = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_sdc,$(1),$(mode),$(corner))))
handoff_readback = $(HANDOFF_WORK)/$(1)/readback/$(1)_$(2)

define handoff_corner_rules
$(call handoff_spef,$(1),$(2)): $(HANDOFF_RESULTS_$(1))/6_final.odb $(HANDOFF_RC_SCRIPT) $(HANDOFF_RC_RULES) \
  $(call handoff_libs,$(1),$(2))
	@mkdir -p $$(@D)
	RC_LIBS="$(call handoff_libs,$(1),$(2))" RC_DB=$(HANDOFF_RESULTS_$(1))/6_final.odb RC_RULES=$(HANDOFF_RC_RULES) \
	  RC_MODEL=$(HANDOFF_RC_MODEL_$(2)) RC_CORNER=$(2) RC_SPEF=$$@ PLATFORM_DIR=$(ASAP7_DIR) \
	  $(PNR_RUN) $(HANDOFF_RC_SCRIPT) > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }

$(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc_written,$(1),$(mode),$(2))): \
  $(HANDOFF_WORK)/$(1)/sdc/$(1)_%_$(2).sdc: $(HANDOFF_RESULTS_$(1))/6_final.odb $(call handoff_spef,$(1),$(2)) \
  $(HANDOFF_PROJECT_SDC_$(1)) $(HANDOFF_SDC_SCRIPT) $(PNR_TIMING_SETUP)
	@mkdir -p $$(@D)
	SDC_TOOL_SETUP=$(PNR_TIMING_SETUP) SDC_LIBS="$(call handoff_libs,$(1),$(2))" \
	  SDC_DB=$(HANDOFF_RESULTS_$(1))/6_final.odb SDC_SPEF=$(call handoff_spef,$(1),$(2)) \
	  SDC_PROJECT=$(HANDOFF_PROJECT_SDC_$(1)) SDC_MODE=$$* SDC_OUT=$$@ \
	  $(PNR_RUN) $(HANDOFF_SDC_SCRIPT) > $$@.log 2>&1 || { tail -20 $$@.log; exit 1; }

# the hand-off constraints read back on the routed netlist must give the worst setup and hold slack of the
# project's own, mode by mode
handoff-readback-$(1)-$(2): $(call handoff_spef,$(1),$(2)) \
  $(foreach mode,$(HANDOFF_MODES),$(call handoff_sdc,$(1),$(mode),$(2)))
	$$(call need,$(HANDOFF_RESULTS_$(1))/6_final.v)
	@mkdir -p $$(dir $(call handoff_readback,$(1),$(2)))
	@rm -f $(call handoff_readback,$(1),$(2)).txt
	@READBACK_TOOL_SETUP=$(PNR_TIMING_SETUP) READBACK_LEVEL=$(1) READBACK_CORNER=$(2) \
	  READBACK_LIBS="$(call handoff_libs,$(1),$(2))" READBACK_NETLIST=$(HANDOFF_RESULTS_$(1))/6_final.v \
	  READBACK_SPEF=$(call handoff_spef,$(1),$(2)) READBACK_PROJECT_SDC=$(HANDOFF_PROJECT_SDC_$(1)) \
	  READBACK_SDCS="$(foreach mode,$(HANDOFF_MODES),$(mode) $(call handoff_sdc,$(1),$(mode),$(2)))" \
	  READBACK_REPORT=$(call handoff_readback,$(1),$(2)).txt \
	  $(PNR_RUN) $(HANDOFF_READBACK_SCRIPT) > $(call handoff_readback,$(1),$(2)).log 2>&1; status=$$$$?; \
	  if [ -f $(call handoff_readback,$(1),$(2)).txt ]; then cat $(call handoff_readback,$(1),$(2)).txt; \
	  else tail -20 $(call handoff_readback,$(1),$(2)).log; fi; \
	  exit $$$$status

endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
  $(eval $(call handoff_corner_rules,$(level),$(corner)))))

handoff-parasitics: $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
  $(call handoff_spef,$(level),$(corner))))
handoff-sdc: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_sdc_files,$(level)))
handoff-readback: $(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(HANDOFF_CORNERS), \
  handoff-readback-$(level)-$(corner)))

# pins of the LEF and Liberty views against the ports of the level's routed netlist, read side by side
define handoff_pin_rules
handoff-pins-$(1): $(1)-views
	$$(call need,$(HANDOFF_RESULTS_$(1))/6_final.v)
	@mkdir -p $(HANDOFF_WORK)/$(1)
	@rm -f $(HANDOFF_WORK)/$(1)/view_pins.txt
	@PINS_LEVEL=$(1) PINS_NETLIST=$(HANDOFF_RESULTS_$(1))/6_final.v PINS_LEFS="$(call handoff_lefs,$(1))" \
	  PINS_LIBS="$(call handoff_libs,$(1),slow)" PINS_VIEW_LEFS="$(HANDOFF_LEF_$(1))" \
	  PINS_VIEW_LIBS="$(HANDOFF_LIBS_$(1))" PINS_REPORT=$(HANDOFF_WORK)/$(1)/view_pins.txt \
	  $(PNR_RUN) $(HANDOFF_PINS_SCRIPT) > $(HANDOFF_WORK)/$(1)/view_pins.log 2>&1; status=$$$$?; \
	  if [ -f $(HANDOFF_WORK)/$(1)/view_pins.txt ]; then cat $(HANDOFF_WORK)/$(1)/view_pins.txt; \
	  else tail -20 $(HANDOFF_WORK)/$(1)/view_pins.log; fi; \
	  exit $$$$status

endef

$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_pin_rules,$(level))))

handoff-pins: $(addprefix handoff-pins-,$(HANDOFF_LEVELS))

# A report of make checks is taken as it stands: it must pass, and be newer than the routed databases that
# it covers. Those were then in place, and the checks read an earlier stage only where they are missing.
define handoff_take
	@test -f $(1) || { echo "handoff: missing $(1), which make checks writes"; exit 1; }
	@grep -qx '$(2)' $(1) || { echo "handoff: $(1) has no line '$(2)'"; exit 1; }
	@for database in $(3); do \
	  test $(1) -nt $$database || { echo "handoff: $(1) is older than $$database"; exit 1; }; done
	cp $(1) $(4)
endef

# one level's layout, views, netlist, parasitics and constraints
define handoff_level
	mkdir -p $(HANDOFF)/$(1)/sdc
	cp $(HANDOFF_GDS_$(1)) $(HANDOFF)/$(1)/$(1).gds
	cp $(HANDOFF_LEF_$(1)) $(HANDOFF_LIBS_$(1)) $(HANDOFF)/$(1)/
	cp $(HANDOFF_RESULTS_$(1))/6_final.v $(HANDOFF)/$(1)/$(1).v
	cp $(HANDOFF_RESULTS_$(1))/6_final.odb $(HANDOFF)/$(1)/$(1).odb
	cp $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_spef,$(1),$(corner))) $(HANDOFF)/$(1)/
	cp $(call handoff_sdc_files,$(1)) $(HANDOFF)/$(1)/sdc/
	cp $(HANDOFF_WORK)/$(1)/view_pins.txt $(HANDOFF)/reports/view_pins_$(1).txt
	$(foreach corner,$(HANDOFF_CORNERS), \
	  cp $(call handoff_readback,$(1),$(corner)).txt $(HANDOFF)/reports/sdc_readback_$(1)_$(corner).txt;)
endef

PART_ROUTED := $(PART_RESULTS)/6_final.odb
TOP_ROUTED := $(TOP_RESULTS)/6_final.odb

handoff: handoff-views handoff-parasitics handoff-sdc handoff-readback handoff-pins $(PART_BUILD)/final.gds \
  $(TOP_BUILD)/final.gds
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)/reports
	$(call handoff_level,efd_part)
	$(call handoff_level,efd_top)
	$(call handoff_take,$(SCAN_BUILD)/efd_part.log,SCAN PASS,$(PART_ROUTED),$(HANDOFF)/reports/scan_efd_part.log)
	$(call handoff_take,$(SCAN_BUILD)/efd_top.log,SCAN PASS,$(PART_ROUTED) $(TOP_ROUTED),$(HANDOFF)/reports/scan_efd_top.log)
	$(call handoff_take,$(BIST_BUILD)/netlist.log,BENCH PASS,$(PART_ROUTED) $(TOP_ROUTED),$(HANDOFF)/reports/bist.log)
	$(call handoff_take,$(IR_BUILD)/efd_part.txt,IR PASS,$(PART_ROUTED),$(HANDOFF)/reports/ir_efd_part.txt)
	$(call handoff_take,$(IR_BUILD)/efd_top.txt,IR PASS,$(PART_ROUTED) $(TOP_ROUTED),$(HANDOFF)/reports/ir_efd_top.txt)
	python3 $(SCAN_DIR)/check_chains.py --log $(HANDOFF)/reports/scan_efd_part.log --chains $(SCAN_PART_CHAINS)
	python3 $(SCAN_DIR)/check_chains.py --log $(HANDOFF)/reports/scan_efd_top.log --chains $(SCAN_TOP_CHAINS) \
	  --partition-chains $(SCAN_PART_CHAINS) --partitions 4
	python3 $(PROJECT_ROOT)/tests/bist/check_bist.py $(HANDOFF)/reports/bist.log --macros $(BIST_MACROS) \
	  --limit $(BIST_CYCLE_LIMIT)
	@mkdir -p $(HANDOFF_WORK)
	cd $(HANDOFF) && find . -type f | sort | xargs sha256sum > $(HANDOFF_WORK)/MANIFEST
	mv $(HANDOFF_WORK)/MANIFEST $(HANDOFF)/MANIFEST

.DEFAULT_GOAL := $(HANDOFF_SAVED_GOAL)

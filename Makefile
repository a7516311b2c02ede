PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
SIGNOFF_OUT := build/signoff

include tools/flow.mk
include flow/efd_part.mk
include flow/efd_top.mk
include tools/equiv.mk
include tools/sim.mk
include tests/checks.mk

.PHONY: efd_part-placed-views ci ci-early-top lock front front-part front-top early early-part early-top check equivalence model signoff handoff clean

# continuous integration; CI synthesizes the top in a folder of its own against the placed partition's views,
# so that it needs no routed partition
ci: lock front efd_part-place efd_part-def check equivalence early-part ci-early-top xcheck scan-part

ci-early-top:
	$(MAKE) early-top TOP_BUILD=$(PROJECT_ROOT)/build/ci/efd_top PART_VIEWS=$(PROJECT_ROOT)/$(PLACED_VIEWS) \
	  PART_VIEW_SOURCE=$(PART_RESULTS)/3_place.odb PART_VIEW_SPEF=

lock:
	$(SIGNOFF) lock

# The specification counts each flow-state macro at 2 mW, which the sign-off configuration adds to every
# instance, so sign-off reads the kit's view of the macro without its own internal power.
MACRO_POWER_VIEW := build/macro_views/fakeregfile_128x64.lib

$(MACRO_POWER_VIEW): $(ASAP7_DIR)/lib/NLDM/fakeregfile_128x64.lib scripts/macro_power_view.py
	@mkdir -p $(@D)
	python3 scripts/macro_power_view.py $< $@

# the bench, design description and mutants of each level
front: front-top front-part

front-top: $(MACRO_POWER_VIEW)
	$(SIGNOFF) run signoff/efd_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants \
	  --out $(SIGNOFF_OUT)/efd_top.front

front-part: $(MACRO_POWER_VIEW)
	$(SIGNOFF) run signoff/efd_part.toml -j $(SIGNOFF_CORES) --only lock,design,coverage \
	  --out $(SIGNOFF_OUT)/efd_part.front

# constraints and taps before routing, on the placed partition and the top's netlist
early: early-part early-top

early-part: $(PART_BUILD)/placed.def $(MACRO_POWER_VIEW)
	$(SIGNOFF) run signoff/efd_part.toml -j $(SIGNOFF_CORES) --early $< --out $(SIGNOFF_OUT)/efd_part.early

# the top is judged against views of the placed partition, with placement parasitics
PLACED_VIEWS := build/efd_part/placed_views

efd_part-placed-views: $(PART_RESULTS)/3_place.odb
	$(MAKE) efd_part-views PART_VIEWS=$(PROJECT_ROOT)/$(PLACED_VIEWS) PART_VIEW_SOURCE=$(PART_RESULTS)/3_place.odb PART_VIEW_SPEF=

early-top: $(TOP_BUILD)/synth.v efd_part-placed-views $(MACRO_POWER_VIEW)
	$(SIGNOFF) run signoff/efd_top.toml -j $(SIGNOFF_CORES) --early $< -D part_views=$(PLACED_VIEWS) --out $(SIGNOFF_OUT)/efd_top.early

# floorplan and scan targets on the placed partition
check: efd_part-check

# the placed partition's netlist against the RTL
equivalence: efd_part-equiv

model:
	$(MAKE) -C model model

# a whole run takes the machine: with 15 cores the top's four timing audits run side by side;
# SIGNOFF_FLAGS=--release applies the release bars
SIGNOFF_WHOLE_CORES ?= 15
SIGNOFF_FLAGS ?=

# every level from the committed files to GDS, then the sign-off command on each, the project's checks, the
# clock reports and the layout pictures;
# a level that fails does not stop the next, but the target fails at the end
signoff: efd_part-final efd_part-views efd_top-final $(MACRO_POWER_VIEW)
	@status=0; \
	$(SIGNOFF) run signoff/efd_part.toml -j $(SIGNOFF_WHOLE_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/efd_part || status=1; \
	$(SIGNOFF) run signoff/efd_top.toml -j $(SIGNOFF_WHOLE_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/efd_top || status=1; \
	$(MAKE) -k checks || status=1; \
	$(MAKE) -k efd_part-clock-report efd_top-clock-report efd_part-final-image || status=1; \
	exit $$status

include flow/handoff.mk

clean:
	rm -rf build/efd_part build/efd_top build/signoff

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8
SIGNOFF_OUT := build/signoff

# a plain make runs the test command's steps one after another
.DEFAULT_GOAL := ci

include tools/flow.mk
include flow/efd_part.mk
include flow/efd_top.mk
include tools/equiv.mk
include tools/sim.mk
include tests/checks.mk

.PHONY: efd_part-placed-views ci ci-early-top lock front front-part front-top early early-part early-top check equivalence model signoff handoff clean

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

# continuous integration
# .ci/run calls this with -j 3, and three lanes run side by side. Their thread counts are pinned so that the
# lanes running together add up to the machine's 15 cores: the top's bench, coverage and mutants take 7
# throughout, beside the partition's placement on 8, then beside the top's early sign-off and the other
# checks on 4 each. The placement keeps the full build's 8 threads, so that CI places what the full build
# places in the same folder.
CI_LOGS := build/ci/logs
CI_TOP_CORES := 7
CI_PLACE_CORES := 8
CI_LANE_CORES := 4

# The checks' lane reads the partition's stamps as they are: the placement has just renewed them, and two makes
# that rewrite one stamp at once can damage it and start the synthesis again.
CI_PLACED := $(foreach stage,synth floorplan place,-o $(PART_STAMPS)/$(stage).sha)

# One step runs in a make of its own with its output in its own log. That make is given no part of the
# jobserver, so it runs one job at a time. A failing step prints the end of its log and leaves STEP.failed
# beside it, and the lane goes on; ci then fails. A step that needs one that failed is not run, and counts as
# failed.
define ci_step
	@$(if $(3),if [ -e $(CI_LOGS)/$(3).failed ]; then \
	  echo "$(1): not run because $(3) failed"; touch $(CI_LOGS)/$(1).failed; exit 0; \
	fi;) \
	echo "$(1): started"; start=$$(date +%s); \
	if MAKEFLAGS="$(filter-out -j% --jobserver-auth=%,$(MAKEFLAGS))" $(MAKE) --no-print-directory $(2) \
	  > $(CI_LOGS)/$(1).log 2>&1; then \
	  echo "$(1): passed in $$(( $$(date +%s) - start )) s"; \
	else \
	  tail -n 30 $(CI_LOGS)/$(1).log | sed 's/^/$(1): /'; \
	  echo "$(1): FAILED after $$(( $$(date +%s) - start )) s, see $(CI_LOGS)/$(1).log"; \
	  touch $(CI_LOGS)/$(1).failed; \
	fi
endef

.PHONY: ci-logs ci-front-top ci-place ci-checks

ci: lock ci-front-top ci-early-top ci-checks
	@failed=$$(ls $(CI_LOGS) | sed -n 's/\.failed$$//p'); \
	if [ -n "$$failed" ]; then echo "ci: failed:" $$failed; exit 1; fi; \
	echo "ci: every step passed"

ci-logs:
	@rm -rf $(CI_LOGS) && mkdir -p $(CI_LOGS)

ci-front-top: ci-logs $(MACRO_POWER_VIEW)
	$(call ci_step,front-top,front-top SIGNOFF_CORES=$(CI_TOP_CORES))

ci-place: ci-logs
	$(call ci_step,place,efd_part-place efd_part-def NUM_CORES=$(CI_PLACE_CORES))

# the top synthesized in a folder of its own against the placed partition's views, so that CI routes nothing
ci-early-top: ci-place $(MACRO_POWER_VIEW)
	$(call ci_step,early-top,early-top TOP_BUILD=$(PROJECT_ROOT)/build/ci/efd_top \
	  PART_VIEWS=$(PROJECT_ROOT)/$(PLACED_VIEWS) PART_VIEW_SOURCE=$(PART_RESULTS)/3_place.odb PART_VIEW_SPEF= \
	  NUM_CORES=$(CI_LANE_CORES) SIGNOFF_CORES=$(CI_LANE_CORES),place)

ci-checks: ci-place $(MACRO_POWER_VIEW)
	$(call ci_step,equivalence,$(CI_PLACED) equivalence NUM_CORES=$(CI_LANE_CORES),place)
	$(call ci_step,early-part,$(CI_PLACED) early-part SIGNOFF_CORES=$(CI_LANE_CORES),place)
	$(call ci_step,floorplan,$(CI_PLACED) check,place)
	$(call ci_step,scan,$(CI_PLACED) scan-part NUM_CORES=$(CI_LANE_CORES) SIM_THREADS=$(CI_LANE_CORES),place)
	$(call ci_step,front-part,front-part SIGNOFF_CORES=$(CI_LANE_CORES))
	$(call ci_step,xcheck,xcheck SIM_THREADS=$(CI_LANE_CORES))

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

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

.PHONY: ci lock front front-part front-top early early-part early-top check equivalence model signoff clean

# continuous integration, about twenty minutes
ci: lock front efd_part-place efd_part-def check equivalence early xcheck scan-part

lock:
	$(SIGNOFF) lock

# the bench, design description and mutants of each level
front: front-top front-part

front-top:
	$(SIGNOFF) run signoff/efd_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/efd_top.front

front-part:
	$(SIGNOFF) run signoff/efd_part.toml -j $(SIGNOFF_CORES) --only lock,design --out $(SIGNOFF_OUT)/efd_part.front

# constraints and taps before routing, on the placed partition and the top's netlist
early: early-part early-top

early-part: build/efd_part/placed.def
	$(SIGNOFF) run signoff/efd_part.toml -j $(SIGNOFF_CORES) --early $< --out $(SIGNOFF_OUT)/efd_part.early

early-top: build/efd_top/synth.v
	$(SIGNOFF) run signoff/efd_top.toml -j $(SIGNOFF_CORES) --early $< --out $(SIGNOFF_OUT)/efd_top.early

# floorplan and scan targets on the placed partition
check: efd_part-check

# the placed partition's netlist against the RTL
equivalence: efd_part-equiv

model:
	$(MAKE) -C model model

clean:
	rm -rf build/efd_part build/efd_top build/signoff

EQUIV_MK := $(abspath $(lastword $(MAKEFILE_LIST)))
PROJECT_ROOT ?= $(abspath $(dir $(EQUIV_MK))/..)
ifndef PART_BUILD
include $(PROJECT_ROOT)/flow/efd_part.mk
endif
ifndef EFD_TOP_MK
-include $(PROJECT_ROOT)/flow/efd_top.mk
endif

EQUIV_DIR := $(dir $(EQUIV_MK))equiv
EQUIV_BUILD := $(PROJECT_ROOT)/build/equiv
EQUIV_WALL_SECONDS ?= 900
EQUIV_THREADS ?= $(NUM_CORES)

.PHONY: efd_part-equiv

# job file from a template, with the libraries, the budget and the threads filled in; it is
# rewritten only when its content changes, so a new budget on the command line reruns the check
define equiv_job
	@mkdir -p $(@D)
	@libraries=$$(printf "'%s', " $(2)); sed -e "s|@LIBERTY@|$${libraries%, }|" \
	  -e 's|@WALL@|$(EQUIV_WALL_SECONDS)|' -e 's|@THREADS@|$(EQUIV_THREADS)|' $(1) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@
endef

# the checker refuses a path through a symbolic link, and build/ is one, so it runs in the resolved
# folder; the outer time limit only catches a checker that overruns its own budget
define equiv_run
	@rm -f $@
	cd $(@D) && cd "$$(pwd -P)" && { \
	  timeout --kill-after=30 $$(( $(EQUIV_WALL_SECONDS) + 120 )) $(EQUIV_EXE) --config job.yaml > eqcheck.out 2>&1; \
	  status=$$?; \
	  grep -h 'Verdict' eqcheck.out || tail -20 eqcheck.out; \
	  if [ $$status -ne 0 ]; then echo "$(1): equivalence not proved (exit $$status), see $(@D)/eqcheck.out"; exit 1; fi; \
	  grep -h 'Verdict' eqcheck.out > $(@F); }
endef

# partition: the placed netlist after scan swap and stitching
PART_EQUIV := $(EQUIV_BUILD)/efd_part

$(PART_EQUIV)/in/ref.v: $(PART_RTL) $(EQUIV_MK)
	@mkdir -p $(@D)
	$(SYNTH_EXE) ref --top efd_part $(addprefix --lib ,$(PART_SYNTH_LIBS)) --remove-port scan_out \
	  --findings $(@D)/findings.txt -o $@ $(PART_RTL) > $(PART_EQUIV)/ref.log 2>&1 || \
	{ tail -20 $(PART_EQUIV)/ref.log; exit 1; }

# the stitched chains drive scan_out, which the source ties low, so the ports are taken off both sides
$(PART_EQUIV)/in/net.v: $(PART_RESULTS)/3_place.odb $(EQUIV_DIR)/write_netlist.tcl
	@mkdir -p $(@D)
	EQUIV_DB=$< EQUIV_NETLIST=$@ EQUIV_REMOVE_PORTS='scan_out*' \
	  $(PNR_RUN) $(EQUIV_DIR)/write_netlist.tcl > $(PART_EQUIV)/write_netlist.log 2>&1 || \
	{ tail -20 $(PART_EQUIV)/write_netlist.log; exit 1; }

$(PART_EQUIV)/job.yaml: $(EQUIV_DIR)/efd_part.yaml $(EQUIV_MK) FORCE
	$(call equiv_job,$<,$(PART_SYNTH_LIBS))

$(PART_EQUIV)/verdict.txt: $(PART_EQUIV)/job.yaml $(PART_EQUIV)/in/ref.v $(PART_EQUIV)/in/net.v
	$(call equiv_run,efd_part)

efd_part-equiv: $(PART_EQUIV)/verdict.txt

# top: the synthesized netlist, with the partitions as black boxes
ifdef TOP_RTL
.PHONY: efd_top-equiv

TOP_EQUIV := $(EQUIV_BUILD)/efd_top

$(TOP_EQUIV)/in/ref.v: $(TOP_RTL) $(PROJECT_ROOT)/rtl/efd_part.v $(EQUIV_MK)
	@mkdir -p $(@D)
	$(SYNTH_EXE) ref --top efd_top $(addprefix --lib ,$(PART_SYNTH_LIBS)) --blackbox efd_part \
	  --findings $(@D)/findings.txt -o $@ $(TOP_RTL) $(PROJECT_ROOT)/rtl/efd_part.v > $(TOP_EQUIV)/ref.log 2>&1 || \
	{ tail -20 $(TOP_EQUIV)/ref.log; exit 1; }

$(TOP_EQUIV)/in/net.v: $(TOP_BUILD)/synth.v
	@mkdir -p $(@D)
	cp $< $@

$(TOP_EQUIV)/job.yaml: $(EQUIV_DIR)/efd_top.yaml $(EQUIV_MK) FORCE
	$(call equiv_job,$<,$(PART_SYNTH_LIBS))

$(TOP_EQUIV)/verdict.txt: $(TOP_EQUIV)/job.yaml $(TOP_EQUIV)/in/ref.v $(TOP_EQUIV)/in/net.v
	$(call equiv_run,efd_top)

efd_top-equiv: $(TOP_EQUIV)/verdict.txt
endif

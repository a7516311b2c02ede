ifndef SIM_EXE
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/flow.mk
endif

# four-state simulation: one call compiles and runs a bench, and exits with 1 on $error, $fatal or a
# failed assertion
SIM_THREADS ?= 4
SIM_RUN = $(SIM_EXE) sim --seed 1 --threads $(SIM_THREADS)
SIM_TOP = --top $(1)
SIM_INCLUDE = -I$(1)

# cell models run without their delays and timing checks
SIM_NETLIST_OPTIONS = -nospecify

# settings that a timing run of the project's own sources in the layout tool
PNR_TIMING_SETUP := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/timing_setup.tcl

source $::env(EFD_SCRIPTS)/macro_clock_attach.tcl
source $::env(EFD_PART_FLOW)/enqueue_clock.tcl
source $::env(EFD_PART_FLOW)/constraints.tcl

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

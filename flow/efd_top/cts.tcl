source $::env(EFD_SCRIPTS)/macro_clock_attach.tcl
source $::env(EFD_TOP_FLOW)/constraints.tcl
source $::env(EFD_TOP_FLOW)/clock_balance.tcl

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

source $::env(EFD_SCRIPTS)/macro_clock_attach.tcl
source $::env(EFD_TOP_FLOW)/constraints.tcl
source $::env(EFD_TOP_FLOW)/clock_balance.tcl
source $::env(EFD_SCRIPTS)/hold_cells.tcl

estimate_parasitics -placement
# setup with the flow's list of cells, then hold with the kit's delay cells as well
repair_timing_helper -setup
::efd_repair_hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose

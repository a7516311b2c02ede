source $::env(EFD_PART_FLOW)/router.tcl

# the stage's repair: setup first, then hold with the kit's delay cells as well
source $::env(EFD_SCRIPTS)/hold_cells.tcl
::efd_split_repair_timing_helper

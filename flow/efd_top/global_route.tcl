# settings that belong to the router alone are kept with the tools
if {[info exists ::env(ROUTER_SETTINGS_TCL)] && $::env(ROUTER_SETTINGS_TCL) ne ""} {
  source $::env(ROUTER_SETTINGS_TCL)
}

source $::env(EFD_TOP_FLOW)/cell_padding.tcl

# The stage's repair mends setup alone. Hold was repaired after the tree, and the ECO repairs it again on
# extracted wires. Here, on estimated wires, a few scan inputs that the setup repair had left under zero
# took 385 hold buffers in one build without the worst of them getting better.
source $::env(EFD_SCRIPTS)/hold_cells.tcl
::efd_split_repair_timing_helper 0

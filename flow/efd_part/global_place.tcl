source $::env(EFD_SCRIPTS)/place_clock_gates.tcl
source $::env(EFD_SCRIPTS)/scan_stitch.tcl

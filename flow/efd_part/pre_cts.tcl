# the platform prices clock wires at 51 ohm/um; the tree runs on M5, which has 19
set_wire_rc -clock -layer M5

source $::env(EFD_SCRIPTS)/macro_clock_detach.tcl

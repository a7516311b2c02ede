source $::env(EFD_SCRIPTS)/macro_clock_attach.tcl

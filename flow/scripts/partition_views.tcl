foreach library $::env(VIEW_LIBS) {
  read_liberty $library
}
read_db $::env(VIEW_DB)

# one corner a session: with several corners loaded, every view would get the slow clock-to-output
# the port driver is left out of the constraints, or its delay would be counted into every arc
set ::env(SDC_VIEWS) 1
set ::env(SDC_MODE) func
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics of the stage that the database has reached
if {[info exists ::env(VIEW_SPEF)] && $::env(VIEW_SPEF) ne ""} {
  read_spef $::env(VIEW_SPEF)
} else {
  estimate_parasitics -placement
}
if {[llength [get_cells -quiet clkbuf_*]] > 0} {
  set_propagated_clock [all_clocks]
}

# the model carries the clock tree's own delay, not a source latency
set_clock_latency -source 0 [all_clocks]

set design [[ord::get_db_block] getName]
write_timing_model -library_name ${design}_$::env(VIEW_CORNER) -cell_name $design $::env(VIEW_LIB)

if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

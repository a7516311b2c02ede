foreach library $::env(RC_LIBS) {
  read_liberty $library
}
read_db $::env(RC_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

# the rules hold one group "DensityModel N" for each process corner that they describe
set rules [open $::env(RC_RULES)]
set models [lmap {line index} [regexp -all -inline -line {^DensityModel\s+(\d+)\s*$} [read $rules]] {set index}]
close $rules
if {$::env(RC_MODEL) ni $models} {
  error "corner_parasitics: $::env(RC_RULES) has no model $::env(RC_MODEL) for the $::env(RC_CORNER) corner, only {$models}"
}

define_process_corner -ext_model_index $::env(RC_MODEL) $::env(RC_CORNER)
extract_parasitics -ext_model_file $::env(RC_RULES)
write_spef $::env(RC_SPEF)

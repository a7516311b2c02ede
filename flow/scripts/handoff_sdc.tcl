source $::env(SDC_TOOL_SETUP)
foreach library $::env(SDC_LIBS) {
  read_liberty $library
}
read_db $::env(SDC_DB)
read_spef $::env(SDC_SPEF)

# The constraints are read as sign-off reads them, on the extracted wires with the tree built, so that each
# port budget is resolved to a reference register of this layout at this corner. They take a sign-off mode
# ahead of SDC_MODE, so none may be left in the environment.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_PROJECT)
set_propagated_clock [all_clocks]

write_sdc $::env(SDC_OUT)

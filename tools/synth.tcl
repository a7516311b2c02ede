set_thread_count $::env(NUM_CORES)

# slow corner, every threshold voltage, macros last
foreach library $::env(SYNTH_LIBS) {
  read_liberty $library
}
read_lef $::env(SYNTH_LEFS)

# every flop must have a scan twin, so only DFFHQN maps; scan flops, latches and gates come later by hand
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7* SDF*_ASAP7* DHL*_ASAP7* DLL*_ASAP7* ICGx2*_ASAP7* ICGx3*_ASAP7* ICGx4*_ASAP7* ICGx5*_ASAP7* ICGx6*_ASAP7* ICGx8*_ASAP7*}

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# one tie cell a port, so the scan stitcher can take a tied output over
set_tie_cells -per_port

read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_SOURCES)
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# an always-enabled clock gate would be swept
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICGx1_*"]

# the reset synchronizers' bypass muxes are written in kit cells and stay as written
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ AO22x1_* || ref_name =~ INVx1_*"]

synthesize -effort $::env(SYNTH_EFFORT)

set reports $::env(SYNTH_REPORTS)
file mkdir $reports
report_results > $reports/synth_results.txt
report_cell_usage > $reports/synth_cells.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 10 > $reports/synth_paths.txt
write_netlist $::env(SYNTH_NETLIST)

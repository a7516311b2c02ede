# functional mode as sign-off reads it, on the extracted wires of each corner
set ::clock_tree_built 1
read_sdc $::env(EFD_TOP_SDC)
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set report [open $::env(REPORTS_DIR)/6_corners.rpt w]
foreach corner $::env(CORNERS) {
  puts $report [format "%-5s setup %7.1f ps  tns %9.1f ps  hold %7.1f ps  tns %9.1f ps" $corner \
    [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
    [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
}
close $report

report_checks -path_delay max -group_path_count 5 -digits 1 >> $::env(REPORTS_DIR)/6_corners.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 >> $::env(REPORTS_DIR)/6_corners.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(REPORTS_DIR)/6_corners.rpt

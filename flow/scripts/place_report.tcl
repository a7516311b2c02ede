source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# the constraints again, as sign-off reads them on the stitched chains; the flow's copy was written before
read_sdc $::env(PART_SDC)
estimate_parasitics -placement

set report $::env(REPORT)
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]

# setup at the slow corner, hold at the fast one
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -corner $slow -group_path_count 20 -format end -digits 1 >> $report
report_checks -path_delay max -corner $slow -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# static drop at the peak workload: random update and enqueue data, controls at rest,
# each macro at 2 mW with its own view's power left out
set volts 0.63
set_power_activity -input -activity 0.5
set_power_activity -input_ports [get_ports {scan_en test_mode mbist_run drop_clear cfg_* scan_in*}] -activity 0 -duty 0
set_power_activity -input_ports [get_ports {rst_n upd_valid* enq_in_valid}] -activity 0 -duty 1
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.002 -corner $slow
  }
}
report_power -corner $slow >> $report
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $volts : 0.0}] -corner $slow
  set voltages [file rootname $report]_$net.csv
  with_output_to_variable drop {analyze_power_grid -net $net -corner $slow -source_type FULL -voltage_file $voltages}
  set file [open $report a]
  puts $file $drop
  close $file
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# the constraints as sign-off reads them, on the stitched chains; the flow's copy was written before
read_sdc $::env(TOP_SDC)
estimate_parasitics -placement

set report $::env(REPORT)
set slow [lindex $::env(CORNERS) 0]
set fast [lindex $::env(CORNERS) end]

# setup at the slow corner, hold at the fast one
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay min -corner $fast -group_path_count 5 -format end -digits 1 >> $report
report_checks -path_delay max -corner $slow -group_path_count 40 -format end -digits 1 >> $report
report_checks -path_delay max -corner $slow -group_path_count 8 -fields {fanout cap slew} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# cells and use of the spine, the area between the partition columns
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set spine_left 0
set spine_right $die_width
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "efd_part"} {
    set box [$inst getBBox]
    if {[$box xMax] < [$die xMax] / 2} {
      set spine_left [expr {max($spine_left, double([$box xMax]) / $dbu)}]
    } else {
      set spine_right [expr {min($spine_right, double([$box xMin]) / $dbu)}]
    }
  }
}
set cells 0
set cell_area 0.0
set spine_cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set box [$inst getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  if {[$master isBlock]} {
    if {[$master getName] ne "efd_part"} {
      set macro_area [expr {$macro_area + $area}]
    }
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {$x > $spine_left && $x < $spine_right} {
    set spine_cell_area [expr {$spine_cell_area + $area}]
  }
}
set spine_area [expr {($spine_right - $spine_left) * $die_height}]
set file [open $report a]
puts $file [format "die %.3f x %.3f um, %.4f mm2" $die_width $die_height [expr {$die_width * $die_height / 1e6}]]
puts $file [format "cells %d (taps and port buffers included), %.1f um2" $cells $cell_area]
puts $file [format "spine %.3f to %.3f um: cells %.1f um2, flow-state macros %.1f um2, %.1f%% of %.1f um2" \
  $spine_left $spine_right $spine_cell_area $macro_area [expr {100 * ($spine_cell_area + $macro_area) / $spine_area}] $spine_area]
close $file

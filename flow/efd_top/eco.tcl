source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(EFD_TOP_FLOW)/constraints.tcl

# The flow's own stages set this list each time; without it every repair below could use the cells that the
# list bars. The hold repair alone frees the kit's delay cells (flow/scripts/hold_cells.tcl).
set_dont_use $::env(DONT_USE_CELLS)
source $::env(EFD_SCRIPTS)/hold_cells.tcl

set block [ord::get_db_block]

# The scan ports are false paths outside shift mode, so their hold is repaired here for shift mode, where the
# chains' first flops can be clocked well after the mean arrival that the ports' budgets count from.
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# Test mode is held by case analysis in the flow's mode, which hides the slew and load of its own long nets.
# They are judged, and repaired for design rules only, with test mode free.
set test_mode_pins [get_pins {u_tap.test_mode$*/QN u_sync_test_mode.stable$*/QN}]

proc rule_misses {} {
  unset_case_analysis $::test_mode_pins
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  set_case_analysis 1 $::test_mode_pins
  return $count
}

proc extract_corners {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc slack_line {} {
  set fields {}
  foreach corner $::env(CORNERS) {
    lappend fields [format "%s setup %.1f hold %.1f" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  lappend fields "[rule_misses] slew and load misses"
  return [join $fields ", "]
}

proc marker_nets {report} {
  set names {}
  if {[file exists $report]} {
    set file [open $report]
    foreach {match name} [regexp -all -inline {net:(\S+)} [read $file]] {
      if {$name ni {VDD VSS}} {
        dict set names $name 1
      }
    }
    close $file
  }
  return [dict keys $names]
}

proc marker_boxes {report} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes {}
  if {[file exists $report]} {
    set file [open $report]
    foreach {match x1 y1 x2 y2} [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} [read $file]] {
      lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
    }
    close $file
  }
  return $boxes
}

# The router's shorts sit at complex cells whose M1 pins leave M2 no way in beside a neighbour. In each round
# the cells at the markers, those in the rows beside them and the eight-input cells on the nets at the markers
# get six sites of room on either side, and the nets of every cell that moves are routed again.
proc make_room {report round} {
  set block [ord::get_db_block]
  set boxes [marker_boxes $report]
  set reach [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    foreach marker $boxes {
      lassign $marker x1 y1 x2 y2
      if {[$box xMax] >= $x1 - $reach && [$box xMin] <= $x2 + $reach && [$box yMax] >= $y1 - $reach && [$box yMin] <= $y2 + $reach} {
        lappend ::crowded [sta::find_instance [$inst getName]]
        break
      }
    }
  }
  foreach name [marker_nets $report] {
    foreach pin [[$block findNet $name] getITerms] {
      if {[regexp {^(AO|OA)33[23]} [[[$pin getInst] getMaster] getName]]} {
        lappend ::crowded [sta::find_instance [[$pin getInst] getName]]
      }
    }
  }
  set ::crowded [lsort -unique $::crowded]
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }

  # a cell under a marker also moves five sites, left or right by round, so that its pins leave the straps
  set site [[lindex [$block getRows] 0] getSite]
  set step [expr {($round % 2 == 1 ? 5 : -5) * [$site getWidth]}]
  foreach marker $boxes {
    lassign $marker x1 y1 x2 y2
    set x [expr {($x1 + $x2) / 2}]
    set y [expr {($y1 + $y2) / 2}]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      set box [$inst getBBox]
      if {[$master getType] eq "CORE" && ![$inst isFixed] && [$box xMin] <= $x && [$box xMax] >= $x && [$box yMin] <= $y && [$box yMax] >= $y} {
        lassign [$inst getLocation] left bottom
        $inst setLocation [expr {$left + $step}] $bottom
      }
    }
  }
  remove_fillers
  global_route -start_incremental
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  source $::env(EFD_TOP_FLOW)/cell_padding.tcl
  set_placement_padding -instances $::crowded -left 6 -right 6
  detailed_placement
  set touched {}
  foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq [$inst getLocation]} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach name [marker_nets $report] {
    dict set touched $name [$block findNet $name]
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: round $round gives room to [llength $::crowded] cells at [llength $boxes] markers, [dict size $touched] nets routed again"
  global_route -end_incremental
  set report $::env(REPORTS_DIR)/5_4_eco_drc_$round.rpt
  file delete $report
  source $::env(EFD_TOP_FLOW)/detail_route.tcl
  detailed_route -output_drc $report -droute_end_iter 64 -verbose 1
  source $::env(EFD_TOP_FLOW)/detail_route_done.tcl
  filler_placement $::env(FILL_CELLS)
  global_connect
  return $report
}

set ::crowded {}
set markers $::env(REPORTS_DIR)/5_route_drc.rpt
for {set round 1} {$round <= 3 && [llength [marker_boxes $markers]] > 0} {incr round} {
  set markers [make_room $markers $round]
}
set markers [llength [marker_nets $markers]]

# the database is written ahead of each extraction, which drops the router's patches
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
extract_corners 5_4_eco_before
puts "eco: markers left on $markers nets; before, [slack_line]"

# hold uncertainty of each clock as the constraints set it, read back from the written constraints
proc clock_hold_uncertainty {} {
  set path $::env(OBJECTS_DIR)/5_4_eco_constraints.sdc
  write_sdc $path
  set values {}
  set file [open $path]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^set_clock_uncertainty -hold (\S+) (\S+)$} $line match value clock]} {
      dict set values $clock $value
    }
  }
  close $file
  if {[dict size $values] == 0} {
    error "eco: no clock has a hold uncertainty in $path"
  }
  return $values
}

# Hold and setup misses are repaired in place: repaired and moved cells lose their wires, which are routed
# again from incremental guides, and the fillers come back afterwards. The repair keeps setup slack in hand,
# since the rerouted nets have cost up to 30 ps of setup; a round that still misses is followed by another.
# Hold was repaired before routing only where it missed, so the first round also runs when hold slack is
# under the ECO's margin, as the partition's ECO does.
set eco_setup_margin 15
proc eco_round_needed {round} {
  set hold_floor [expr {$round == 1 ? $::env(ECO_HOLD_MARGIN) : 0}]
  return [expr {[worst_slack -max] < 0 || [worst_slack -min] < $hold_floor || [rule_misses] > 0}]
}
for {set round 1} {$round <= 3 && [eco_round_needed $round]} {incr round} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  unset_case_analysis $test_mode_pins
  repair_design
  set_case_analysis 1 $test_mode_pins
  # The margin goes onto the clocks' hold uncertainty for this repair alone, and the repair aims just under
  # zero as it does before routing, because a repair margin of zero or more also pads the ends that already
  # meet it. The uncertainty is set back before the constraints are written.
  set hold_uncertainty [clock_hold_uncertainty]
  dict for {clock value} $hold_uncertainty {
    set_clock_uncertainty -hold [expr {$value + $::env(ECO_HOLD_MARGIN)}] [get_clocks $clock]
  }
  repair_timing -setup -setup_margin $eco_setup_margin -verbose
  ::efd_repair_hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  dict for {clock value} $hold_uncertainty {
    set_clock_uncertainty -hold $value [get_clocks $clock]
  }
  detailed_placement

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: timing round $round, [dict size $touched] nets routed again"
  global_route -end_incremental
  source $::env(EFD_TOP_FLOW)/detail_route.tcl
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
  source $::env(EFD_TOP_FLOW)/detail_route_done.tcl
  filler_placement $::env(FILL_CELLS)
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

  extract_corners 5_4_eco_after
  puts "eco: after timing round $round, [slack_line]"
}
if {$round == 1} {
  puts "eco: timing met on extracted wires with the hold margin, nothing to repair"
}

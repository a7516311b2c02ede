source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(EFD_TOP_FLOW)/constraints.tcl
set block [ord::get_db_block]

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

# The router's shorts sit at complex cells whose M1 pins leave M2 no way in beside a neighbour. The cells at
# each marker get two sites of room on either side, and the nets of every cell that moves are routed again.
set markers $::env(REPORTS_DIR)/5_route_drc.rpt
set boxes [marker_boxes $markers]
if {[llength $boxes] > 0} {
  set reach [expr {round(0.2 * [$block getDbUnitsPerMicron])}]
  set crowded {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    foreach marker $boxes {
      lassign $marker x1 y1 x2 y2
      if {[$box xMax] >= $x1 - $reach && [$box xMin] <= $x2 + $reach && [$box yMax] >= $y1 - $reach && [$box yMin] <= $y2 + $reach} {
        lappend crowded [sta::find_instance [$inst getName]]
        break
      }
    }
  }
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  remove_fillers
  global_route -start_incremental
  set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
  source $::env(EFD_TOP_FLOW)/cell_padding.tcl
  set_placement_padding -instances $crowded -left 2 -right 2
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
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [llength $crowded] cells at [llength $boxes] markers given room, [dict size $touched] nets routed again"
  global_route -end_incremental
  set markers $::env(REPORTS_DIR)/5_4_eco_drc_0.rpt
  file delete $markers
  source $::env(EFD_TOP_FLOW)/detail_route.tcl
  detailed_route -output_drc $markers -droute_end_iter 64 -verbose 1
  source $::env(EFD_TOP_FLOW)/detail_route_done.tcl
  filler_placement $::env(FILL_CELLS)
  global_connect
}

# nets at the markers that are left lose their wires and are routed again on their guides, twice at most
for {set round 1} {$round <= 2} {incr round} {
  set names [marker_nets $markers]
  if {[llength $names] == 0} {
    break
  }
  puts "eco: round $round routes [llength $names] nets at markers again"
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set markers $::env(REPORTS_DIR)/5_4_eco_drc_$round.rpt
  file delete $markers
  source $::env(EFD_TOP_FLOW)/detail_route.tcl
  detailed_route -output_drc $markers -droute_end_iter 64 -verbose 1
  source $::env(EFD_TOP_FLOW)/detail_route_done.tcl
}
set markers [llength [marker_nets $markers]]

# the database is written ahead of each extraction, which drops the router's patches
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
extract_corners 5_4_eco_before
puts "eco: markers left on $markers nets; before, [slack_line]"

# Hold and setup misses are repaired in place: repaired and moved cells lose their wires, which are routed
# again from incremental guides, and the fillers come back afterwards.
if {[worst_slack -max] < 0 || [worst_slack -min] < 0} {
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental
  repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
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
  puts "eco: [dict size $touched] nets routed again"
  global_route -end_incremental
  source $::env(EFD_TOP_FLOW)/detail_route.tcl
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
  source $::env(EFD_TOP_FLOW)/detail_route_done.tcl
  filler_placement $::env(FILL_CELLS)
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/5_route.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

  extract_corners 5_4_eco_after
  puts "eco: after, [slack_line]"
} else {
  puts "eco: timing met on extracted wires, nothing to repair"
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
source $::env(EFD_PART_FLOW)/constraints.tcl

# The flow's own stages set this list each time; without it every repair below could use the cells that the
# list bars. The hold repair alone frees the kit's delay cells (flow/scripts/hold_cells.tcl).
set_dont_use $::env(DONT_USE_CELLS)
source $::env(EFD_SCRIPTS)/hold_cells.tcl

set block [ord::get_db_block]

proc marker_nets {report} {
  set names {}
  if {![file exists $report]} {
    return {}
  }
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      if {$name ni {VDD VSS}} {
        dict set names $name 1
      }
    }
  }
  close $file
  return [dict keys $names]
}

# nets that the router left with markers are routed again from their guides, a few rounds at most
set markers $::env(REPORTS_DIR)/5_route_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
  set names [marker_nets $markers]
  if {[llength $names] == 0} {
    break
  }
  puts "eco: round $round routes again [llength $names] nets with markers: [join $names { }]"
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set markers $::env(REPORTS_DIR)/5_4_eco_drc_$round.rpt
  file delete $markers
  source $::env(EFD_PART_FLOW)/detail_route.tcl
  detailed_route -output_drc $markers -droute_end_iter 64 -verbose 1
  source $::env(EFD_PART_FLOW)/detail_route_done.tcl
}
if {[llength [marker_nets $markers]] > 0} {
  puts "eco: markers left on [llength [marker_nets $markers]] nets"
}

# routed parasitics, read for each corner
proc extract_routed {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

proc slack_summary {} {
  set summary {}
  foreach corner $::env(CORNERS) {
    lappend summary [format "%s setup %.1f hold %.1f" $corner \
      [worst_slack -max -corner $corner] [worst_slack -min -corner $corner]]
  }
  return [join $summary ", "]
}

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

extract_routed 5_4_eco_before
set setup_slack [worst_slack -max]
set hold_slack [worst_slack -min]
puts "eco: before, [slack_summary]"

# hold was repaired before routing only where it missed, so the margin is added here, on extracted wires
if {$setup_slack < 0 || $hold_slack < $::env(ECO_HOLD_MARGIN)} {
  # cells as they stand, to find afterwards the nets whose pins were changed or moved
  set before {}
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }

  remove_fillers
  global_route -start_incremental

  # The margin goes onto the clocks' hold uncertainty for this repair alone, and the repair aims just under
  # zero as it does before routing, because a repair margin of zero or more also pads the ends that already
  # meet it. The uncertainty is set back before the constraints are written.
  set hold_uncertainty [clock_hold_uncertainty]
  dict for {clock value} $hold_uncertainty {
    set_clock_uncertainty -hold [expr {$value + $::env(ECO_HOLD_MARGIN)}] [get_clocks $clock]
  }
  repair_timing -setup -setup_margin 0 -verbose
  ::efd_repair_hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
  dict for {clock value} $hold_uncertainty {
    set_clock_uncertainty -hold $value [get_clocks $clock]
  }
  detailed_placement

  set touched {}
  foreach inst [$block getInsts] {
    set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] eq $state} {
      continue
    }
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }

  # the router keeps what is left of the old wires, so the wires of touched nets go first
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $touched] nets rerouted"
  global_route -end_incremental
  source $::env(EFD_PART_FLOW)/detail_route.tcl
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -droute_end_iter 64 -verbose 1
  source $::env(EFD_PART_FLOW)/detail_route_done.tcl
  filler_placement $::env(FILL_CELLS)
  global_connect

  extract_routed 5_4_eco_after
  puts "eco: after, [slack_summary]"
} else {
  puts "eco: nothing to repair"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc

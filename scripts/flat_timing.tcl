foreach name {FLAT_TOOL_SETUP FLAT_TOP_NETLIST FLAT_PART_NETLIST FLAT_TOP_SPEF FLAT_PART_SPEF FLAT_SLOW_LIBS FLAT_FAST_LIBS FLAT_SDC FLAT_MODES FLAT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "flat_timing: $name is not set"
  }
}

# a level without parasitics must be named "none", so that a missing file is never taken for one
set inputs [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PART_NETLIST) $::env(FLAT_SDC) \
  {*}$::env(FLAT_SLOW_LIBS) {*}$::env(FLAT_FAST_LIBS)]
foreach spef [list $::env(FLAT_TOP_SPEF) $::env(FLAT_PART_SPEF)] {
  if {$spef ne "none"} {
    lappend inputs $spef
  }
}
foreach file $inputs {
  if {![file exists $file]} {
    error "flat_timing: missing $file"
  }
}

source $::env(FLAT_TOOL_SETUP)
define_corners slow fast
foreach library $::env(FLAT_SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FLAT_FAST_LIBS) {
  read_liberty -corner fast $library
}
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)

# linking again drops the last mode's constraints, and the parasitics are read again onto the new design
proc load_design {} {
  link_design efd_top
  set partitions [lsort [lmap cell [get_cells -filter "ref_name == efd_part" *] {get_full_name $cell}]]
  if {[llength $partitions] != 4} {
    error "flat_timing: [llength $partitions] partition instances, not 4"
  }
  if {$::env(FLAT_TOP_SPEF) ne "none"} {
    read_spef $::env(FLAT_TOP_SPEF)
  }
  if {$::env(FLAT_PART_SPEF) ne "none"} {
    foreach partition $partitions {
      read_spef -path $partition $::env(FLAT_PART_SPEF)
    }
  }
  return $partitions
}

# a placed top has no clock tree, and its clocks are then taken as ideal
if {$::env(FLAT_TOP_SPEF) ne "none"} {
  set clocks propagated
} else {
  set clocks ideal
}

# The port budgets count from the mean clock arrival at the registers, which the constraints measure only
# once the tree is marked as built. Without it they count from the clock's edge at the port.
set ::clock_tree_built [expr {$clocks eq "propagated"}]

set report [open $::env(FLAT_REPORT) w]
puts $report "top [file tail $::env(FLAT_TOP_NETLIST)], parasitics [file tail $::env(FLAT_TOP_SPEF)]"
puts $report "partition [file tail $::env(FLAT_PART_NETLIST)], parasitics [file tail $::env(FLAT_PART_SPEF)] in each copy"
puts $report "clocks $clocks, worst slack and total negative slack in ps"
puts $report [format "%-8s %-6s %10s %12s %10s %12s" mode corner "setup" "setup TNS" "hold" "hold TNS"]
set failures 0
set paths [file rootname $::env(FLAT_REPORT)]_paths.txt
set detail [open $paths w]
set counts {}

foreach mode $::env(FLAT_MODES) {
  set partitions [load_design]
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(FLAT_SDC)

  # the partition's own constraints are not read here, so its march-state hold is repeated on each copy
  if {$mode eq "mbist"} {
    foreach partition $partitions {
      set_case_analysis 0 [get_pins $partition/u_mbist.state\[0\]$*/QN]
      set_case_analysis 1 [get_pins $partition/u_mbist.state\[1\]$*/QN]
    }
  }
  if {$clocks eq "propagated"} {
    set_propagated_clock [all_clocks]
  }

  # slacks in seconds from the timer, reported in ps
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set row [list $mode $corner]
    foreach side {max min} {
      set worst [expr {1e12 * [sta::worst_slack_scene $scene $side]}]
      set tns [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $side]}]
      if {abs($worst) > 1e9} {
        error "flat_timing: no $side path in mode $mode at the $corner corner"
      }
      if {$worst < 0} {
        incr failures
      }
      lappend row [format %.1f $worst] [format %.1f $tns]
      puts $detail "mode $mode, corner $corner, [expr {$side eq "max" ? "setup" : "hold"}]"
      with_output_to_variable path {
        report_checks -path_delay $side -corner $corner -group_path_count 1 -fields {slew cap} -digits 1
      }
      puts $detail $path
    }
    puts $report [format "%-8s %-6s %10s %12s %10s %12s" {*}$row]
  }
  lappend counts "$mode: [sta::endpoint_violation_count max] setup and [sta::endpoint_violation_count min] hold endpoints failing"
}
close $detail

puts $report [join $counts "\n"]
puts $report "worst paths in [file tail $paths]"
puts $report [expr {$failures == 0 ? "FLAT TIMING PASS" : "FLAT TIMING FAIL"}]
close $report

set file [open $::env(FLAT_REPORT)]
puts [read $file]
close $file
if {$failures} {
  error "flat_timing: $failures mode and corner sides with failing paths"
}

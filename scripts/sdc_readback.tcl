foreach name {READBACK_TOOL_SETUP READBACK_LEVEL READBACK_CORNER READBACK_LIBS READBACK_NETLIST READBACK_SPEF
  READBACK_PROJECT_SDC READBACK_SDCS READBACK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "sdc_readback: $name is not set"
  }
}
set level $::env(READBACK_LEVEL)
set corner $::env(READBACK_CORNER)
foreach file [list $::env(READBACK_NETLIST) $::env(READBACK_SPEF) $::env(READBACK_PROJECT_SDC) \
  {*}$::env(READBACK_LIBS) {*}[dict values $::env(READBACK_SDCS)]] {
  if {![file exists $file]} {
    error "sdc_readback: missing $file"
  }
}

# a hand-off constraint file must stand alone, without the sign-off command's helper
set failures {}
dict for {mode file} $::env(READBACK_SDCS) {
  set channel [open $file]
  set text [read $channel]
  close $channel
  foreach word {/opt/signoff sdc.tcl at_mean_arrival mean_clock_arrival clock_tree_built} {
    if {[string first $word $text] >= 0} {
      lappend failures "$mode: [file tail $file] names $word"
    }
  }
  if {[regexp -line {^\s*source\s} $text]} {
    lappend failures "$mode: [file tail $file] sources another file"
  }
}

source $::env(READBACK_TOOL_SETUP)
foreach library $::env(READBACK_LIBS) {
  read_liberty $library
}
read_verilog $::env(READBACK_NETLIST)

# linking again drops the constraints read before, and the parasitics are read again onto the new design
proc load_design {level} {
  link_design $level
  if {[llength [all_clocks]] > 0} {
    error "sdc_readback: constraints survived a new link of $level"
  }
  read_spef $::env(READBACK_SPEF)
}

# worst setup and hold slack in ps, the session's time unit
proc worst_slacks {} {
  list [worst_slack -max] [worst_slack -min]
}

unset -nocomplain ::env(SIGNOFF_MODE)
set rows {}
dict for {mode file} $::env(READBACK_SDCS) {
  load_design $level
  set ::clock_tree_built 1
  set ::env(SDC_MODE) $mode
  read_sdc $::env(READBACK_PROJECT_SDC)
  set_propagated_clock [all_clocks]
  set project [worst_slacks]

  load_design $level
  unset ::clock_tree_built
  read_sdc $file
  set handoff [worst_slacks]

  foreach side {setup hold} expected $project found $handoff {
    if {abs($expected) > 1e9 || abs($found) > 1e9} {
      lappend failures "$mode: no $side path"
      set verdict "no path"
    } elseif {abs($found - $expected) > 0.001} {
      lappend failures [format "%s: %s %.3f ps with [file tail $file], %.3f ps with the project's constraints" \
        $mode $side $found $expected]
      set verdict differs
    } else {
      set verdict same
    }
    lappend rows [format "%-8s %-8s %-6s %10.3f %10.3f  %s" $level $mode $side $expected $found $verdict]
  }
}

set report [open $::env(READBACK_REPORT) w]
puts $report "$level at the $corner corner, netlist [file tail $::env(READBACK_NETLIST)], parasitics [file tail $::env(READBACK_SPEF)]"
puts $report "project constraints [file tail $::env(READBACK_PROJECT_SDC)] against the hand-off files, worst slack in ps"
puts $report [format "%-8s %-8s %-6s %10s %10s" level mode check project hand-off]
puts $report [join $rows "\n"]
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report [expr {[llength $failures] ? "SDC READBACK FAIL" : "SDC READBACK PASS"}]
close $report

set channel [open $::env(READBACK_REPORT)]
puts [read $channel]
close $channel
if {[llength $failures]} {
  error "sdc_readback: [llength $failures] differences at the $corner corner"
}

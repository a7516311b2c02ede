foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
set ::env(SDC_MODE) func
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

proc latency {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

proc spread {values} {
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "latency %6.1f min %6.1f mean %6.1f max  spread %5.1f" $low $mean $high [expr {$high - $low}]]
}

set corner $::env(CLOCK_CORNER)
set report [open $::env(CLOCK_REPORT) a]

# the top's own registers by clock, partitions and memories apart
foreach clock {clk axi_clk tck} {
  set half_period [expr {[get_property [get_clocks $clock] period] / 2.0}]
  set registers {}
  set slews {}
  set blocks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set value [latency $pin]
    if {$value eq ""} {
      continue
    }
    # a register on the falling edge counts from that edge
    if {$value >= $half_period} {
      set value [expr {$value - $half_period}]
    }
    if {[get_property [$pin instance] is_macro]} {
      lappend blocks [list [get_full_name $pin] $value]
      continue
    }
    lappend registers $value
    lappend slews [get_property $pin slew_max_rise]
  }
  if {[llength $registers] == 0} {
    error "clock_report: no register of $clock has an arrival"
  }
  puts $report [format "%-7s %-7s %5d registers  %s  slew %5.1f max" $corner $clock [llength $registers] \
    [spread $registers] [tcl::mathfunc::max {*}$slews]]
  foreach entry [lsort -index 0 $blocks] {
    lassign $entry name value
    puts $report [format "%-7s %-7s   %-42s arrival %6.1f" $corner $clock $name $value]
  }
}

# registers on either side of the clk and axi_clk crossing
foreach {from to} {clk axi_clk axi_clk clk} {
  set launch {}
  set capture {}
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                  -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    if {[get_property $end is_port] || [get_property $start is_port]
        || [get_property [$end instance] is_macro] || [get_property [$start instance] is_macro]} {
      continue
    }
    foreach {pin side} [list $start launch $end capture] {
      set clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "is_clock == 1"]
      if {[llength $clock_pin] == 1 && [set value [latency $clock_pin]] ne ""} {
        lappend $side $value
      }
    }
  }
  if {[llength $launch] > 0 && [llength $capture] > 0} {
    set launch_mean [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
    set capture_mean [expr {[tcl::mathop::+ {*}$capture] / [llength $capture]}]
    puts $report [format "%-7s %s to %s: %d paths, launch latency %6.1f mean, capture %6.1f mean, apart %5.1f" \
      $corner $from $to [llength $launch] $launch_mean $capture_mean [expr {$capture_mean - $launch_mean}]]
  }
}
close $report

# skew with each partition's own tree counted from its view
report_clock_skew -setup -include_internal_latency -digits 1
report_clock_skew -hold -include_internal_latency -digits 1
report_clock_latency -include_internal_latency -digits 1

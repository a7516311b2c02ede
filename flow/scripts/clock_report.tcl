foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
read_db $::env(CLOCK_DB)

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# macros are known by their LEF class, since the Liberty of the kit's memories does not mark them
set macro_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_masters [[$inst getMaster] getName]
  }
}

# latency of each clock pin, midway between early and late arrival, and its slew
set registers {}
set macros {}
set slews {}
set macro_slews {}
foreach pin [all_registers -clock_pins] {
  set cell [$pin instance]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    continue
  }
  set latency [expr {($early + $late) / 2.0}]
  if {[get_property $cell ref_name] in $macro_masters} {
    lappend macros $latency
    lappend macro_slews [get_property $pin slew_max_rise]
    continue
  }
  lappend registers $latency
  lappend slews [get_property $pin slew_max_rise]
}
if {[llength $registers] == 0} {
  error "clock_report: no register clock pin has an arrival"
}

set low [tcl::mathfunc::min {*}$registers]
set high [tcl::mathfunc::max {*}$registers]
set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
set corner $::env(CLOCK_CORNER)
set report [open $::env(CLOCK_REPORT) a]
puts $report [format "%-8s %6d registers  latency %6.1f min %6.1f mean %6.1f max  spread %5.1f  slew %5.1f max" \
  $corner [llength $registers] $low $mean $high [expr {$high - $low}] [tcl::mathfunc::max {*}$slews]]
if {[llength $macros] > 0} {
  puts $report [format "%-8s %6d macro pins latency %6.1f min %6.1f max                slew %5.1f max" \
    $corner [llength $macros] [tcl::mathfunc::min {*}$macros] [tcl::mathfunc::max {*}$macros] \
    [tcl::mathfunc::max {*}$macro_slews]]
}
close $report

# skew between registers that share a path, with uncertainty and reconvergence credit
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1

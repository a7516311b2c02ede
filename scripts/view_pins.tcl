foreach name {PINS_LEVEL PINS_NETLIST PINS_LEFS PINS_LIBS PINS_VIEW_LEFS PINS_VIEW_LIBS PINS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "view_pins: $name is not set"
  }
}
set level $::env(PINS_LEVEL)
foreach file [list $::env(PINS_NETLIST) {*}$::env(PINS_LEFS) {*}$::env(PINS_LIBS)] {
  if {![file exists $file]} {
    error "view_pins: missing $file"
  }
}

set failures {}
set rows {}

# pin names and directions, bus members one by one
proc describe {pins} {
  set found {}
  foreach {name direction} $pins {
    dict set found $name [string map {bidirect inout} [string tolower $direction]]
  }
  return $found
}

proc compare {file ports pins {problems {}}} {
  upvar failures failures rows rows
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      lappend problems "missing $name ($direction)"
    } elseif {[dict get $pins $name] ne $direction} {
      lappend problems "$name is [dict get $pins $name] in the view, $direction in the netlist"
    }
  }
  dict for {name direction} $pins {
    if {![dict exists $ports $name]} {
      lappend problems "extra $name ($direction)"
    }
  }
  set counts [lmap direction {input output inout} {llength [lsearch -all [dict values $pins] $direction]}]
  lappend rows [format "%-22s %5d pins, %5d in %5d out %3d inout  %s" [file tail $file] [dict size $pins] {*}$counts \
    [expr {[llength $problems] ? "differs" : "match"}]]
  foreach problem $problems {
    lappend failures "[file tail $file]: $problem"
  }
}

# every view must be there and read without an error, which a line that the reader can't parse raises
proc readable {file command} {
  upvar failures failures rows rows
  if {![file exists $file]} {
    lappend failures "[file tail $file]: missing"
    lappend rows [format "%-22s missing" [file tail $file]]
    return 0
  }
  if {[catch {{*}$command $file} message]} {
    lappend failures "[file tail $file]: not read ($message, see the session log)"
    lappend rows [format "%-22s not read" [file tail $file]]
    return 0
  }
  return 1
}

# abstracts are read ahead of the netlist, which the layout tool links against them
foreach lef $::env(PINS_LEFS) {
  read_lef $lef
}
set lef_read {}
foreach lef $::env(PINS_VIEW_LEFS) {
  set before [lmap library [[ord::get_db] getLibs] {$library getName}]
  if {[readable $lef read_lef]} {
    set master ""
    foreach library [[ord::get_db] getLibs] {
      if {[$library getName] ni $before} {
        set master [$library findMaster $level]
      }
    }
    lappend lef_read $lef $master
  }
}

foreach library $::env(PINS_LIBS) {
  read_liberty $library
}
read_verilog $::env(PINS_NETLIST)
link_design $level

set ports [describe [concat {*}[lmap port [get_ports *] {list [get_full_name $port] [get_property $port direction]}]]]
set counts [lmap direction {input output inout} {llength [lsearch -all [dict values $ports] $direction]}]
lappend rows [format "%-22s %5d pins, %5d in %5d out %3d inout  netlist" [file tail $::env(PINS_NETLIST)] \
  [dict size $ports] {*}$counts]

foreach {lef master} $lef_read {
  if {$master eq "" || $master eq "NULL"} {
    lappend failures "[file tail $lef]: no macro $level"
    lappend rows [format "%-22s no macro %s" [file tail $lef] $level]
    continue
  }
  set pins {}
  set supplies {}
  foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
      lappend supplies [$term getName]
    } else {
      lappend pins [$term getName] [$term getIoType]
    }
  }
  compare $lef $ports [describe $pins]
  lappend rows "  supply pins [lsort $supplies]"
}

# A bus member that lost its own pin group still stands in the view through its bus type, with no
# capacitance; every pin of a timing view written from a layout has one.
foreach view $::env(PINS_VIEW_LIBS) {
  set before [lmap library [get_libs *] {get_name $library}]
  if {![readable $view read_liberty]} {
    continue
  }
  set cells {}
  foreach library [get_libs *] {
    if {[get_name $library] ni $before} {
      lappend cells {*}[get_lib_cells -quiet [get_name $library]/$level]
    }
  }
  if {[llength $cells] != 1} {
    lappend failures "[file tail $view]: [llength $cells] cells named $level"
    lappend rows [format "%-22s %d cells named %s" [file tail $view] [llength $cells] $level]
    continue
  }
  set pins {}
  set ungrouped {}
  foreach pin [get_lib_pins [get_full_name [lindex $cells 0]]/*] {
    lappend pins [get_property $pin name] [get_property $pin direction]
    if {[get_property $pin capacitance] == 0} {
      lappend ungrouped "[get_property $pin name] has no pin group of its own"
    }
  }
  compare $view $ports [describe $pins] $ungrouped
}

set report [open $::env(PINS_REPORT) w]
puts $report "$level: pins of each view against the ports of the netlist"
puts $report [join $rows "\n"]
foreach failure $failures {
  puts $report "FAIL $failure"
}
puts $report [expr {[llength $failures] ? "VIEW PINS FAIL" : "VIEW PINS PASS"}]
close $report

set channel [open $::env(PINS_REPORT)]
puts [read $channel]
close $channel
if {[llength $failures]} {
  error "view_pins: [llength $failures] differences"
}

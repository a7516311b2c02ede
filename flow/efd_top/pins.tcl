global block dbu pin_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc bit_index {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

# bits of a port bus in index order, or the port itself
proc bus {name} {
  set bits [get_ports -quiet "$name\\\[*\\\]"]
  if {[llength $bits] == 0} {
    return [get_name [get_ports $name]]
  }
  return [lsort -command {apply {{a b} {expr {[bit_index $a] - [bit_index $b]}}}} [lmap bit $bits {get_name $bit}]]
}

proc slice {name first count} {
  return [lrange [bus $name] $first [expr {$first + $count - 1}]]
}

# partitions by index, and the spine between the two columns
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "efd_part"} {
    regexp {([0-9]+)} [$inst getName] -> index
    dict set partitions $index $inst
  }
}
set spine_left 0
set spine_right $die_width
foreach inst [dict values $partitions] {
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu}]
  set right [expr {double([$box xMax]) / $dbu}]
  if {$right < $die_width / 2} {
    set spine_left [expr {max($spine_left, $right)}]
  } else {
    set spine_right [expr {min($spine_right, $left)}]
  }
}

# track grids of the vertical pin layers, and the supply straps on M7 (M5 carries none at the die edges)
set tech [[ord::get_db] getTech]
lassign $::env(PDN_M7_STRAPS) m7_width m7_spacing m7_pitch m7_offset
set pin_layers {}
# the grid's offset places the centre of the first strap of a pair
set m7_start [expr {$m7_offset - $m7_width / 2.0}]
foreach {layer straps} [list M5 {} M7 [list [expr {2 * $m7_width + $m7_spacing}] $m7_pitch $m7_start]] {
  lassign [[$block findTrackGrid [$tech findLayer $layer]] getGridPatternX 0] origin count step
  dict set pin_layers $layer [list [expr {double($origin) / $dbu}] [expr {double($step) / $dbu}] $straps]
}

# free tracks of a vertical layer between two places, clear of the supply straps on it
proc free_tracks {layer from to} {
  global pin_layers
  lassign [dict get $pin_layers $layer] origin step straps
  # a wire beside a 0.544 um strap needs 0.072 um, by the wide-metal row of the spacing table
  set clearance 0.12
  set tracks {}
  set first [expr {int(ceil(($from - $origin) / $step))}]
  for {set index $first} {$origin + $index * $step <= $to} {incr index} {
    set x [expr {$origin + $index * $step}]
    if {[llength $straps] > 0} {
      lassign $straps span pitch offset
      set phase [expr {fmod($x - $offset + 100 * $pitch, $pitch)}]
      if {$phase < $span + $clearance || $phase > $pitch - $clearance} {
        continue
      }
    }
    lappend tracks $x
  }
  return $tracks
}

proc place_edge_pin {name layer x y} {
  place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
}

# pins spread evenly over the free tracks of one layer
proc spread {names layer from to y} {
  set tracks [free_tracks $layer $from $to]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {[llength $tracks] / $count}]
  if {$step < 2} {
    error "pins: $count pins do not fit [llength $tracks] free $layer tracks from $from to $to um"
  }
  set first [expr {([llength $tracks] - $step * ($count - 1)) / 2}]
  for {set index 0} {$index < $count} {incr index} {
    place_edge_pin [lindex $names $index] $layer [lindex $tracks [expr {$first + $index * $step}]] $y
  }
}

# enqueue bus: each partition's bit k enters straight above its pin on M5, and the bus of the partition
# beyond the nearer one crosses it on M7, each bit on the free M7 track next to its pin
proc enqueue_pins {partition bus first nearer y} {
  global dbu
  set names {}
  foreach iterm [$partition getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[string match "${bus}_*" $name]} {
      set box [$iterm getBBox]
      lappend names [list $name [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]]
    }
  }
  set names [lsort -real -index 1 $names]
  if {$nearer} {
    foreach entry $names {
      lassign $entry name x
      place_edge_pin [port_of $name $bus $first] M5 $x $y
    }
    return
  }
  set tracks [free_tracks M7 [expr {[lindex $names 0 1] - 2.0}] [expr {[lindex $names end 1] + 2.0}]]
  set track 0
  foreach entry $names {
    lassign $entry name x
    while {$track < [llength $tracks] - 1 && [lindex $tracks $track] < $x - 0.1} {
      incr track
    }
    if {$track >= [llength $tracks]} {
      error "pins: no free M7 track left for $name of [$partition getName]"
    }
    place_edge_pin [port_of $name $bus $first] M7 [lindex $tracks $track] $y
    incr track
  }
}

# the top port that feeds or takes a partition pin: enq_in_data[k] of partition p is enq_in_data[512p + k]
proc port_of {pin bus first} {
  if {[regexp {_valid$} $pin]} {
    return "${bus}_valid\[[expr {$first / 512}]\]"
  }
  return "${bus}_data\[[expr {$first + [bit_index $pin]}]\]"
}

# column edges: partitions 0 and 1 are the upper row, 2 and 3 the lower
set edge_top $die_height
set edge_bottom 0.0
foreach {upper lower} {0 2 1 3} {
  set upper_inst [dict get $partitions $upper]
  set lower_inst [dict get $partitions $lower]
  enqueue_pins $upper_inst enq_in [expr {512 * $upper}] 1 $edge_top
  enqueue_pins $lower_inst enq_in [expr {512 * $lower}] 0 $edge_top
  enqueue_pins $lower_inst enq_out [expr {512 * $lower}] 1 $edge_bottom
  enqueue_pins $upper_inst enq_out [expr {512 * $upper}] 0 $edge_bottom
}

# spine, north edge, west to east: axi4-lite, descriptors with the core clock and reset in the middle, tap
set axi {}
foreach name {s_axi_aresetn s_axi_awvalid s_axi_awready s_axi_awaddr s_axi_wvalid s_axi_wready s_axi_wdata
              s_axi_wstrb s_axi_bvalid s_axi_bready s_axi_bresp s_axi_arvalid s_axi_arready s_axi_araddr
              s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp axi_clk} {
  lappend axi {*}[bus $name]
}
set descriptors {}
for {set lane 0} {$lane < 4} {incr lane} {
  if {$lane == 2} {
    lappend descriptors clk rst_n
  }
  lappend descriptors {*}[slice desc_valid $lane 1] {*}[slice desc_ready $lane 1] {*}[slice desc_data [expr {128 * $lane}] 128]
}
set north [concat $axi $descriptors tck trst_n tms tdi tdo]

# north pins alternate between M5 and M7, which halves the crowding at the edge
set margin 2.0
set from [expr {$spine_left + $margin}]
set to [expr {$spine_right - $margin}]
set on_m5 {}
set on_m7 {}
foreach name $north {
  if {[llength $on_m5] <= [llength $on_m7]} {
    lappend on_m5 $name
  } else {
    lappend on_m7 $name
  }
}
spread $on_m5 M5 $from $to $edge_top
spread $on_m7 M7 $from $to $edge_top

# spine, south edge, west to east: west chains, lanes 0 and 2, notices and scan enable, lanes 1 and 3, east chains
proc steering {lane} {
  return [concat [slice steer_valid $lane 1] [slice steer_bulk $lane 1] [slice steer_flow [expr {12 * $lane}] 12] \
    [slice steer_tag [expr {10 * $lane}] 10]]
}
proc chains {partition} {
  set names {}
  for {set chain [expr {4 * $partition}]} {$chain < 4 * $partition + 4} {incr chain} {
    lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  return $names
}
set south [concat [chains 0] [chains 2] [steering 0] [steering 2] [bus deq_valid] [bus deq_ready] [bus deq_flow] \
  scan_en [steering 1] [steering 3] [chains 1] [chains 3]]
spread $south M5 $from $to $edge_bottom

# every port has a side
set placed [concat $north $south]
set missing {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {[lsearch -exact $placed $name] < 0 && ![string match enq_* $name]} {
    lappend missing $name
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  error "pins: no place for [join [lsort -unique $missing] { }]"
}
puts "pins: [llength $north] on the spine's north edge, [llength $south] on its south edge, 4 enqueue buses each way"

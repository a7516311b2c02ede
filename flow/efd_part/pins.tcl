set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]

proc bit_index {name} {
  if {[regexp {\[([0-9]+)\]$} $name -> index]} {
    return $index
  }
  return 0
}

proc bus {name} {
  set bits [get_ports -quiet "$name\\\[*\\\]"]
  if {[llength $bits] == 0} {
    return [get_name [get_ports $name]]
  }
  return [lsort -command {apply {{a b} {expr {[bit_index $a] - [bit_index $b]}}}} [lmap bit $bits {get_name $bit}]]
}

# bits of a bus that belong to one of the four lanes
proc lane_bits {name lane} {
  set bits [bus $name]
  set width [expr {[llength $bits] / 4}]
  return [lrange $bits [expr {$lane * $width}] [expr {($lane + 1) * $width - 1}]]
}

# west edge, north to south: updates and results by lane, then configuration, status and test
set west {}
for {set lane 0} {$lane < 4} {incr lane} {
  foreach name {upd_valid upd_hash upd_len} {
    lappend west {*}[lane_bits $name $lane]
  }
}
lappend west {*}[bus upd_epoch] {*}[bus clk] {*}[bus rst_n]
for {set lane 0} {$lane < 4} {incr lane} {
  foreach name {res_valid res_over res_drop} {
    lappend west {*}[lane_bits $name $lane]
  }
}
foreach name {cfg_pkt_threshold cfg_byte_threshold drop_clear drop_count init_done mbist_run mbist_done mbist_fail test_mode scan_en scan_in scan_out} {
  lappend west {*}[bus $name]
}

set north [concat [lrange [bus enq_in_data] 0 255] [bus enq_in_valid] [lrange [bus enq_in_data] 256 end]]
set south [concat [lrange [bus enq_out_data] 0 255] [bus enq_out_valid] [lrange [bus enq_out_data] 256 end]]

set placed [concat $west $north $south]
set missing {}
foreach port [get_ports *] {
  if {[lsearch -exact $placed [get_name $port]] < 0} {
    lappend missing [get_name $port]
  }
}
if {[llength $missing] > 0} {
  error "pins: no side for [join $missing { }]"
}

# pins keep clear of the corners
set corner_margin 4.0

# west pins on M4 tracks, evenly spread, north to south
set track 0.048
set track_offset 0.012
set lowest [expr {int(ceil(($corner_margin - $track_offset) / $track))}]
set highest [expr {int(floor(($die_height - $corner_margin - $track_offset) / $track))}]
set step [expr {($highest - $lowest) / [llength $west]}]
set top_track [expr {$highest - (($highest - $lowest) - $step * ([llength $west] - 1)) / 2}]
set index 0
foreach port $west {
  set y [expr {$track_offset + ($top_track - $index * $step) * $track}]
  place_pin -pin_name $port -layer M4 -location [list 0 $y] -force_to_die_boundary
  incr index
}

# enqueue bus: bit k in and out share one M5 track, so the bus runs straight down past the macros
# tracks under the M5 straps are skipped
lassign $::env(PDN_M5_STRAPS) strap_width strap_spacing strap_pitch strap_offset
set strap_span [expr {2 * $strap_width + $strap_spacing}]
set clearance 0.06
set free_tracks {}
set lowest [expr {int(ceil(($corner_margin - $track_offset) / $track))}]
set highest [expr {int(floor(($die_width - $corner_margin - $track_offset) / $track))}]
for {set column $lowest} {$column <= $highest} {incr column} {
  set x [expr {$track_offset + $column * $track}]
  set phase [expr {fmod($x - $core_left - $strap_offset + $strap_pitch, $strap_pitch)}]
  if {$phase > $strap_span + $clearance && $phase < $strap_pitch - $clearance} {
    lappend free_tracks $x
  }
}
set step [expr {[llength $free_tracks] / [llength $north]}]
if {$step < 2} {
  error "pins: [llength $north] enqueue pins do not fit [llength $free_tracks] free M5 tracks"
}
set first [expr {([llength $free_tracks] - $step * ([llength $north] - 1)) / 2}]
for {set index 0} {$index < [llength $north]} {incr index} {
  set x [lindex $free_tracks [expr {$first + $index * $step}]]
  place_pin -pin_name [lindex $north $index] -layer M5 -location [list $x $die_height] -force_to_die_boundary
  place_pin -pin_name [lindex $south $index] -layer M5 -location [list $x 0] -force_to_die_boundary
}

puts "pins: [llength $west] west on M4, [llength $north] north and [llength $south] south on M5"

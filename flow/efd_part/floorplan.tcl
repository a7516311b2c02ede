set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# macros in bank order
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
proc bank_index {inst} {
  if {![regexp {\[([0-9]+)\\?\]} [$inst getName] -> index]} {
    error "floorplan: no bank index in [$inst getName]"
  }
  return $index
}
set macros [lsort -command {apply {{a b} {expr {[bank_index $a] - [bank_index $b]}}}} $macros]
set pairs [expr {[llength $macros] / 2}]
if {[llength $macros] % 2 != 0} {
  error "floorplan: [llength $macros] macros do not form facing pairs"
}

set master [[lindex $macros 0] getMaster]
set macro_width [expr {double([$master getWidth]) / $dbu}]
set macro_height [expr {double([$master getHeight]) / $dbu}]

# placement grid: sites across, and rows that are also whole M4 tracks, so the macro pins land on track
set site_width 0.054
set row_step 2.16
proc snap {value origin step} {
  return [expr {$origin + ceil(($value - $origin) / $step - 1e-6) * $step}]
}

# the update and result logic takes the west channel, the last macro closes on the east core edge
set west_gap 20.0
set pair_span [expr {2 * $macro_width}]
set free [expr {$core_right - $core_left - $west_gap - $pairs * $pair_span - ($pairs - 1) * $site_width}]
set pair_gap [expr {floor($free / $pairs / $site_width) * $site_width}]

# rows under 14 um beside a macro get no taps
set halo $::env(MACRO_ROWS_HALO_X)
foreach rows [list [expr {$west_gap - $halo}] [expr {$pair_gap - 2 * $halo}]] {
  if {$rows < 14.0} {
    error "floorplan: rows of [format %.2f $rows] um beside a macro are too short for taps"
  }
}

set middle [expr {($core_bottom + $core_top - $macro_height) / 2}]
set macro_bottom [expr {$core_bottom + round(($middle - $core_bottom) / $row_step) * $row_step}]

# the signal pins are 24 nm squares on the macro edge, 24 nm from the ends of the macro's M4 supply
# rails; an M5 track across a pin invites a via there whose enclosure breaks spacing to those rails,
# so each pin column is kept between two M5 tracks and is reached on M4 from outside
set tech [[ord::get_db] getTech]
set m5_tracks [lmap x [[$block findTrackGrid [$tech findLayer M5]] getGridX] {expr {double($x) / $dbu}}]
set pin_depth 0.024
proc between_tracks {low high tracks} {
  foreach track $tracks {
    if {$track > $low - 1e-6 && $track < $high + 1e-6} {
      return 0
    }
  }
  return 1
}

# each pair faces its bank logic: the west macro is mirrored so its pins face east; each macro
# moves into its own channel, the west one east and the east one west, until its pins lie between tracks
set strip $::env(MACRO_PIN_STRIP)
set start [snap [expr {$core_left + $west_gap}] $core_left $site_width]
for {set pair 0} {$pair < $pairs} {incr pair} {
  set west [lindex $macros [expr {2 * $pair}]]
  set east [lindex $macros [expr {2 * $pair + 1}]]

  set west_x $start
  while {![between_tracks [expr {$west_x + $macro_width - $pin_depth}] [expr {$west_x + $macro_width}] $m5_tracks]} {
    set west_x [expr {$west_x + $site_width}]
  }

  # one site at least between pairs: abutted, the macros' obstructions stand 10 nm apart on M1 to M3
  set east_x [snap [expr {$start + $macro_width + $pair_gap}] $core_left $site_width]
  set next_start [snap [expr {$east_x + $macro_width}] $core_left $site_width]
  set limit [expr {$pair < $pairs - 1 ? $next_start - $site_width : $core_right}]
  while {$east_x + $macro_width > $limit + 1e-6 || ![between_tracks $east_x [expr {$east_x + $pin_depth}] $m5_tracks]} {
    set east_x [expr {$east_x - $site_width}]
  }

  $west setOrient MY
  $west setLocation [expr {round($west_x * $dbu)}] [expr {round($macro_bottom * $dbu)}]
  $west setPlacementStatus FIRM
  $east setOrient R0
  $east setLocation [expr {round($east_x * $dbu)}] [expr {round($macro_bottom * $dbu)}]
  $east setPlacementStatus FIRM

  # keep the strip in front of the pins free of logic, for hold buffers and pin escapes
  set channel_left [expr {$west_x + $macro_width + $halo}]
  set channel_right [expr {$east_x - $halo}]
  if {$channel_right - $channel_left < 14.0} {
    error "floorplan: the channel of pair $pair is [format %.2f [expr {$channel_right - $channel_left}]] um, too short for taps"
  }
  create_blockage -soft -region [list $channel_left $macro_bottom [expr {$channel_left + $strip}] [expr {$macro_bottom + $macro_height}]]
  create_blockage -soft -region [list [expr {$channel_right - $strip}] $macro_bottom $channel_right [expr {$macro_bottom + $macro_height}]]

  set start $next_start
}
if {$east_x + $macro_width > $core_right + 1e-6} {
  error "floorplan: the macro row ends at [format %.2f [expr {$east_x + $macro_width}]] um, past the core edge at $core_right um"
}

# enqueue stages: the first along the north edge, the second along the south edge
set band [expr {$::env(ENQ_BAND_ROWS) * 0.27}]
foreach {stage bottom top} [list u_enq_north [expr {$core_top - $band}] $core_top \
                                 u_enq_south $core_bottom [expr {$core_bottom + $band}]] {
  set region [odb::dbRegion_create $block $stage]
  odb::dbBox_create $region [expr {round($core_left * $dbu)}] [expr {round($bottom * $dbu)}] \
    [expr {round($core_right * $dbu)}] [expr {round($top * $dbu)}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region $stage]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match "$stage.*" [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  if {$members == 0} {
    error "floorplan: no cells of $stage"
  }
  puts "floorplan: $members cells of $stage in rows [format %.2f $bottom] to [format %.2f $top] um"
}

foreach inst $macros {
  set box [$inst getBBox]
  puts [format "floorplan: %-36s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}

# tied macro pins
source $::env(EFD_PART_FLOW)/macro_ties.tcl

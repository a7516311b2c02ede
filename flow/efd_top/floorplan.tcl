# the flow may source this inside a procedure, and the procedures below share these
global block tech dbu core_left site_width part_width sample_pin

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]

set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]

# the vertical grid for blocks: whole rows that are also whole M4 tracks, so their pins on the west edge stay on track
proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}
set row_step [$site getHeight]
lassign [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] origin count track_step
set block_step [expr {double($row_step * $track_step / [gcd $row_step $track_step]) / $dbu}]

# partitions and flow-state macros in index order
proc instance_index {inst} {
  regexp {([0-9]+)} [$inst getName] -> index
  return $index
}
proc by_index {a b} {
  expr {[instance_index $a] - [instance_index $b]}
}
set partitions {}
set table_macros {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    efd_part {lappend partitions $inst}
    fakeregfile_128x64 {lappend table_macros $inst}
  }
}
set partitions [lsort -command by_index $partitions]
set table_macros [lsort -command by_index $table_macros]
if {[llength $partitions] != 4 || [llength $table_macros] != 8} {
  error "floorplan: [llength $partitions] partitions and [llength $table_macros] flow-state macros, not 4 and 8"
}

set part_master [[lindex $partitions 0] getMaster]
set part_width [expr {double([$part_master getWidth]) / $dbu}]
set part_height [expr {double([$part_master getHeight]) / $dbu}]

# distance of a pin's centre from the last track of its layer before it, in database units
proc track_phase {layer position} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer]]
  if {$layer in {M4 M6}} {
    lassign [$grid getGridPatternY 0] origin count step
  } else {
    lassign [$grid getGridPatternX 0] origin count step
  }
  set offset [expr {round($position * $::dbu) - $origin}]
  return [expr {($offset % $step + $step) % $step}]
}

set sample_pin ""
foreach mterm [$part_master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      if {[[$shape getTechLayer] getName] eq "M5" && $sample_pin eq ""} {
        set sample_pin [expr {double([$shape xMin] + [$shape xMax]) / 2 / $dbu}]
      }
    }
  }
}
if {$sample_pin eq ""} {
  error "floorplan: efd_part has no pin on M5"
}

# the nearest place from x onwards (direction 1) or back (-1), on the site grid, that puts the partition's
# north and south pins on M5 tracks
proc partition_x {x orientation direction} {
  if {$direction > 0} {
    set site [expr {int(ceil(($x - $::core_left) / $::site_width - 1e-6))}]
  } else {
    set site [expr {int(floor(($x - $::core_left) / $::site_width + 1e-6))}]
  }
  for {set step 0} {$step < 64} {incr step} {
    set left [expr {$::core_left + ($site + $direction * $step) * $::site_width}]
    if {$orientation eq "MY"} {
      set pin [expr {$left + $::part_width - $::sample_pin}]
    } else {
      set pin [expr {$left + $::sample_pin}]
    }
    if {[track_phase M5 $pin] == 0} {
      return $left
    }
  }
  error "floorplan: no site near $x puts the partition pins on M5 tracks"
}

# a 2 x 2 array: the left column mirrored so that every west edge faces the spine
set strip $::env(PORT_STRIP)
set channel $::env(PARTITION_CHANNEL)
set lower_y [expr {$core_bottom + ceil($strip / $block_step - 1e-6) * $block_step}]
set upper_y [expr {$core_bottom + floor(($lower_y + $part_height + $channel - $core_bottom) / $block_step + 1e-6) * $block_step}]
if {$upper_y + $part_height + $strip > $die_height + 1e-6} {
  error "floorplan: the partitions and strips need [expr {$upper_y + $part_height + $strip}] um of $die_height um"
}
set left_x [partition_x $core_left MY 1]
set right_x [partition_x [expr {$die_width - $part_width}] R0 -1]
set spine_left [expr {$left_x + $part_width}]
set spine_right $right_x

set places [list \
  [list $left_x $upper_y MY] [list $right_x $upper_y R0] \
  [list $left_x $lower_y MY] [list $right_x $lower_y R0]]
foreach inst $partitions place $places {
  lassign $place x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
}

# the channel as placed
set lower_top [expr {double([[[lindex $partitions 2] getBBox] yMax]) / $dbu}]
set upper_bottom [expr {double([[[lindex $partitions 0] getBBox] yMin]) / $dbu}]
set channel [expr {$upper_bottom - $lower_top}]
if {$channel > 12.0} {
  error "floorplan: a channel of [format %.3f $channel] um is over the 12 um allowed"
}

# flow-state table in the south half of the spine: two rows of two facing pairs, lane k owning macros 2k and 2k + 1,
# each pair with its pipelines between the two macros
# The backs of the inner macros abut exactly, off the site grid, since a sliver between them would hold no row.
set macro_master [[lindex $table_macros 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set halo $::env(MACRO_ROWS_HALO_X)
set spine_width [expr {$spine_right - $spine_left}]
set free [expr {$spine_width - 4 * $macro_width}]
set pair_gap [expr {floor($free / 4 / $site_width) * $site_width}]
set side_gap [expr {($free - 2 * $pair_gap) / 2}]
foreach {name gap} [list "pair" $pair_gap "side" $side_gap] {
  if {$gap - 2 * $halo < 14.0} {
    error "floorplan: the $name gap leaves rows of [format %.2f [expr {$gap - 2 * $halo}]] um beside a macro, too short for taps"
  }
}

set row_pitch [expr {ceil($macro_height / $block_step - 1e-6) * $block_step}]
set table_bottom [expr {$core_bottom + ceil(($::env(TABLE_BOTTOM) - $core_bottom) / $block_step - 1e-6) * $block_step}]
set columns [list \
  [list [expr {$spine_left + $side_gap}] MY] \
  [list [expr {$spine_left + $side_gap + $macro_width + $pair_gap}] R0] \
  [list [expr {$spine_left + $side_gap + 2 * $macro_width + $pair_gap}] MY] \
  [list [expr {$spine_left + $side_gap + 3 * $macro_width + 2 * $pair_gap}] R0]]
set pin_strip $::env(MACRO_PIN_STRIP)
for {set index 0} {$index < 8} {incr index} {
  set inst [lindex $table_macros $index]
  lassign [lindex $columns [expr {$index % 4}]] x orientation
  set y [expr {$table_bottom + ($index / 4) * $row_pitch}]
  if {$index % 4 == 2} {
    set x [expr {double([[[lindex $table_macros [expr {$index - 1}]] getBBox] xMax]) / $dbu}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  } else {
    set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  }
  $inst setPlacementStatus FIRM

  # pins face the pair gap: keep the first strip in front of them for hold buffers and pin escapes
  if {$orientation eq "MY"} {
    set strip_left [expr {$x + $macro_width + $halo}]
  } else {
    set strip_left [expr {$x - $halo - $pin_strip}]
  }
  create_blockage -soft -region [list $strip_left $y [expr {$strip_left + $pin_strip}] [expr {$y + $macro_height}]]
}

# every pin of a partition or macro lands on a track of its layer
foreach inst [concat $partitions $table_macros] {
  set off 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set layer [[[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer] getName]
    set box [$iterm getBBox]
    if {$layer in {M4 M6}} {
      set center [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
    } else {
      set center [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
    }
    if {[track_phase $layer $center] != 0} {
      incr off
    }
  }
  if {$off > 0} {
    error "floorplan: $off pins of [$inst getName] are off their tracks"
  }
}

# the channels beside the spine stay plain: their rows are cut back to the spine
set channel_bottom [expr {round($lower_top * $dbu)}]
set channel_top [expr {round($upper_bottom * $dbu)}]
set spine_sites [expr {round($spine_width / $site_width)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $channel_bottom || [$box yMax] > $channel_top} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orientation [$row getOrient]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {round($spine_left * $dbu)}] $y $orientation HORIZONTAL \
    $spine_sites [$site getWidth]
}

foreach inst [concat $partitions $table_macros] {
  set box [$inst getBBox]
  puts [format "floorplan: %-36s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
}
puts [format "floorplan: spine %.3f to %.3f um (%.3f wide), channel %.2f um, pair gap %.3f, side gap %.3f" \
  $spine_left $spine_right $spine_width $channel $pair_gap $side_gap]

source [file join [file dirname [info script]] pins.tcl]

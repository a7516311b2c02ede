set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

# spine between the partition columns, and the partition rows
set spine_left 0
set spine_right $die_width
set lower_top $die_height
set upper_bottom 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "efd_part"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < [$die xMax] / 2} {
    set spine_left [expr {max($spine_left, double([$box xMax]) / $dbu)}]
  } else {
    set spine_right [expr {min($spine_right, double([$box xMin]) / $dbu)}]
  }
  set lower_top [expr {min($lower_top, double([$box yMax]) / $dbu)}]
  set upper_bottom [expr {max($upper_bottom, double([$box yMin]) / $dbu)}]
}

# the update registers, one copy for each partition, in a band across the spine where the four west edges meet:
# the flops that drive the partitions' update pins, through the inverters after them, and their clock gates
# The band is a fence sized for half its own cells, since other cells may not enter it.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set members {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "efd_part"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match upd_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    while {$driver ne "" && [regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
      lappend members $driver
      set driver [driver_of [[$driver findITerm A] getNet]]
    }
    if {$driver eq "" || [$driver findITerm CLK] eq "NULL"} {
      continue
    }
    lappend members $driver
    set gate [driver_of [[$driver findITerm CLK] getNet]]
    if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} {
      lappend members $gate
    }
  }
}
set members [lsort -unique $members]
set area 0.0
foreach inst $members {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {[llength $members] == 0} {
  error "regions: no update register found"
}
set row_height 0.27
set height [expr {ceil($area / $::env(UPDATE_BAND_DENSITY) / ($spine_right - $spine_left) / $row_height) * $row_height}]
set centre [expr {($lower_top + $upper_bottom) / 2}]
set bottom [expr {$row_height * round(($centre - $height / 2) / $row_height)}]
set region [odb::dbRegion_create $block updates]
$region setRegionType INCLUSIVE
odb::dbBox_create $region [expr {round($spine_left * $dbu)}] [expr {round($bottom * $dbu)}] \
  [expr {round($spine_right * $dbu)}] [expr {round(($bottom + $height) * $dbu)}]
set group [odb::dbGroup_create $region updates]
foreach inst $members {
  $group addInst $inst
}
puts [format "regions: %d update cells, %.1f um2, in %.2f to %.2f by %.2f to %.2f um" \
  [llength $members] $area $spine_left $spine_right $bottom [expr {$bottom + $height}]]

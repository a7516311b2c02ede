# the flow sources this inside a procedure, and the procedures below share these
global block dbu lockup_master gate_master lockups

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set lockups 0

proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc driver_of {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getInst]
    }
  }
  return ""
}

# root of a clock pin through buffers, inverters and clock gates
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set input "NULL"
    foreach name {A CLK} {
      set pin [$driver findITerm $name]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        set input $pin
        break
      }
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [$net getName]
}

# a latch open while its clock is low, behind the last flop of a clock
proc add_lockup {name data_net clock_net x y} {
  global block dbu lockup_master lockups
  set latch [odb::dbInst_create $block $lockup_master $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  $latch setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $latch setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  incr lockups
  return $output
}

proc center {box} {
  global dbu
  return [list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
}

# the top's own flops and the partitions' scan pins
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan_stitch: [$inst getName] is stitched already"
  }
  lappend flops [list $inst {*}[center [$inst getBBox]]]
}
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "efd_part"} {
    regexp {([0-9]+)} [$inst getName] -> index
    dict set partitions $index $inst
  }
}
set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
set partition_chains [expr {$chains / [dict size $partitions]}]
if {[dict size $partitions] != 4 || $chains != 16 || [llength $flops] < $chains} {
  error "scan_stitch: $chains scan inputs, [dict size $partitions] partitions and [llength $flops] flops"
}

# equal quarters of the flops by place: the north half feeds the upper partitions, the west half of each
# the left column, so partition p takes quarter p
proc halves {entries index} {
  set sorted [lsort -real -index $index $entries]
  set middle [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}
lassign [halves $flops 2] south north
set quarters [concat [halves $north 1] [halves $south 1]]

# each quarter in bands by height, one a chain; a band is walked in strips that end beside the partition's west edge
set orders {}
foreach quarter $quarters partition [lsort -integer [dict keys $partitions]] {
  set inst [dict get $partitions $partition]
  set west [expr {[lindex [center [$inst getBBox]] 0] < $die_width / 2}]
  set band_entries [lsort -real -decreasing -index 2 $quarter]
  set count [llength $band_entries]
  for {set band 0} {$band < $partition_chains} {incr band} {
    set share [lrange $band_entries [expr {$band * $count / $partition_chains}] [expr {($band + 1) * $count / $partition_chains - 1}]]
    set height [expr {[lindex $share 0 2] - [lindex $share end 2]}]
    set strips [expr {max(2, 2 * round($height / 8.0))}]
    set order {}
    for {set strip 0} {$strip < $strips} {incr strip} {
      set piece [lrange $share [expr {$strip * [llength $share] / $strips}] [expr {($strip + 1) * [llength $share] / $strips - 1}]]
      set toward_partition [expr {($strips - 1 - $strip) % 2 == 0}]
      if {$toward_partition == $west} {
        lappend order {*}[lsort -real -decreasing -index 1 $piece]
      } else {
        lappend order {*}[lsort -real -index 1 $piece]
      }
    }
    lappend orders $order
  }
}

set scan_enable [port_net scan_en]

# chain i: scan_in[i], the top segment, a latch into the partition chain, and out of the partition to scan_out[i]
set report_lines {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set partition [dict get $partitions [expr {$chain / $partition_chains}]]
  set partition_pin [expr {$chain % $partition_chains}]
  set order [lindex $orders $chain]

  set previous_net [port_net "scan_in\[$chain\]"]
  set previous_root ""
  set previous_clock ""
  set position 0
  foreach entry $order {
    lassign $entry flop x y
    set clock_pin [$flop findITerm CLK]
    set root [clock_root $clock_pin]
    if {$previous_root ne "" && $root ne $previous_root} {
      set previous_net [add_lockup "scan_lockup_${chain}_$position" $previous_net $previous_clock $previous_x $previous_y]
    }
    [$flop findITerm SI] connect $previous_net
    set output [$flop findITerm QN]
    set previous_net [$output getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      $output connect $previous_net
    }
    set previous_root $root
    set previous_clock [$clock_pin getNet]
    set previous_x $x
    set previous_y $y
    incr position
  }

  # the partition's scan input was tied low; its tie goes if nothing else uses it
  set scan_in [$partition findITerm "scan_in\[$partition_pin\]"]
  lassign [center [$scan_in getBBox]] pin_x pin_y
  set old_net [$scan_in getNet]
  if {$old_net ne "NULL"} {
    $scan_in disconnect
    set tie [driver_of $old_net]
    if {[llength [$old_net getITerms]] <= 1 && [llength [$old_net getBTerms]] == 0} {
      if {$tie ne "" && [string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $old_net
    }
  }
  set entry_net [add_lockup "scan_lockup_${chain}_in" $previous_net $previous_clock $previous_x $previous_y]

  # The chain enters the partition through a gate that scan_en opens, so that in functional mode the
  # partition's scan input stays low, as its tie held it before stitching.
  set gate [odb::dbInst_create $block $gate_master "scan_gate_${chain}"]
  [$gate findITerm A] connect $entry_net
  [$gate findITerm B] connect $scan_enable
  $gate setLocation [expr {round($previous_x * $dbu)}] [expr {round($previous_y * $dbu)}]
  $gate setPlacementStatus PLACED
  set gated_net [odb::dbNet_create $block "scan_gate_${chain}_y"]
  [$gate findITerm Y] connect $gated_net
  $scan_in connect $gated_net

  # scan_out[i] was tied low, perhaps behind a port buffer: the partition's chain output takes the tie's place
  set out_net [port_net "scan_out\[$chain\]"]
  set buffered 0
  while {1} {
    set driver [driver_of $out_net]
    if {$driver eq ""} {
      break
    }
    set driver_master [[$driver getMaster] getName]
    if {[string match TIE* $driver_master]} {
      odb::dbInst_destroy $driver
      break
    }
    if {![string match BUF* $driver_master]} {
      error "scan_stitch: scan_out\[$chain\] is driven by [$driver getName] ($driver_master), not a tie cell"
    }
    set buffered 1
    set out_net [[$driver findITerm A] getNet]
  }

  # Port buffering skips an output that a tie drives directly, so such a port gets its buffer here, in the
  # port strip beside it; otherwise the partition's pin would drive the port.
  if {!$buffered} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    lassign [center [[lindex [$port getBPins] 0] getBBox]] port_x port_y
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_${chain}"]
    [$buffer findITerm Y] connect $out_net
    set out_net [odb::dbNet_create $block "scan_out_${chain}_inner"]
    [$buffer findITerm A] connect $out_net
    set die_top [[$block getDieArea] yMax]
    set buffer_y [expr {$port_y * $dbu > $die_top / 2 ? $die_top - 2 * $dbu : $dbu}]
    $buffer setLocation [expr {round($port_x * $dbu)}] $buffer_y
    $buffer setPlacementStatus PLACED
  }
  set scan_out [$partition findITerm "scan_out\[$partition_pin\]"]
  set dangling [$scan_out getNet]
  if {$dangling ne "NULL"} {
    $scan_out disconnect
    if {[llength [$dangling getITerms]] == 0 && [llength [$dangling getBTerms]] == 0} {
      odb::dbNet_destroy $dangling
    }
  }
  $scan_out connect $out_net

  lappend report_lines "chain $chain: scan_in\[$chain\], $position top flops, [$partition getName] scan_in\[$partition_pin\] to scan_out\[$partition_pin\], scan_out\[$chain\]"
}

# the lockup latches take their supplies
global_connect

set lengths [lmap order $orders {llength $order}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > 1} {
  error "scan_stitch: top segments of $shortest to $longest flops"
}

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [join $report_lines "\n"]
puts $report "lockup latches: $lockups"
close $report
puts "scan_stitch: $chains top segments of $shortest to $longest flops, $lockups lockup latches"

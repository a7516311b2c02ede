set block [ord::get_db_block]
set db [ord::get_db]

proc port_net {block name} {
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

# source of a clock pin, through buffers, inverters and clock gates, with its number of inversions
proc clock_source {iterm} {
  set inversions 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [list [$port getName] [expr {$inversions % 2}]]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      break
    }
    set cell [[$driver getInst] getMaster]
    set input ""
    foreach candidate {A CLK} {
      set pin [[$driver getInst] findITerm $candidate]
      if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
        set input $pin
        break
      }
    }
    if {$input eq ""} {
      return [list [$net getName] [expr {$inversions % 2}]]
    }
    if {[string match INV* [$cell getName]]} {
      incr inversions
    }
    set net [$input getNet]
  }
  return [list [$net getName] [expr {$inversions % 2}]]
}

proc new_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

proc add_lockup {block master name data_net clock_net location} {
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $data_net
  [$latch findITerm CLK] connect $clock_net
  $latch setLocation {*}$location
  $latch setPlacementStatus PLACED
  return $latch
}

# scan ports get a buffer each beside the port, as the other ports got from the flow before the chains existed
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
proc add_port_buffer {block master name port input_net output_net} {
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  set box [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [$core xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# flops and their places after global placement
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {[[$inst findITerm SI] getNet] ne "NULL"} {
    error "scan_stitch: [$inst getName] is stitched already"
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0 || [llength $flops] < $chains} {
  error "scan_stitch: $chains scan inputs for [llength $flops] flops"
}

# each chain takes an equal share of the flops, by height, and walks its share in an even number of
# strips (east, then back west) so that it starts and ends at the west edge beside its scan ports
set die [$block getDieArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
set by_height [lsort -integer -index 2 $flops]
set total [llength $by_height]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set share [lrange $by_height $first $last]
  set count [llength $share]
  set height [expr {[lindex $share end 2] - [lindex $share 0 2] + 1}]
  set strips [expr {max(2, 2 * round(sqrt(double($count) * $height / $die_width) / 2))}]
  set order {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set piece [lrange $share [expr {$strip * $count / $strips}] [expr {($strip + 1) * $count / $strips - 1}]]
    if {$strip % 2 == 0} {
      lappend order {*}[lsort -integer -index 1 $piece]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 1 $piece]
    }
  }
  lappend orders $order
}

# the chains run from the top down, so chain i ends beside scan_out[i] on the west edge
set lockup_master [$db findMaster DLLx1_ASAP7_75t_R]
set report_lines {}
set summary {}
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set order [lindex $orders [expr {$chains - 1 - $chain}]]
  set previous_net [new_net $block "scan_in_${chain}_buffered"]
  add_port_buffer $block $port_buffer_master "scan_input_$chain" "scan_in\[$chain\]" \
    [port_net $block "scan_in\[$chain\]"] $previous_net
  set previous_source ""
  set previous_clock ""
  set previous_place {}
  set position 0
  foreach entry $order {
    lassign $entry flop x y
    set clock_pin [$flop findITerm CLK]
    set source [clock_source $clock_pin]
    if {$previous_source ne "" && $source ne $previous_source} {
      set latch [add_lockup $block $lockup_master "scan_lockup_${chain}_$position" $previous_net $previous_clock $previous_place]
      set previous_net [new_net $block "scan_lockup_${chain}_${position}_q"]
      [$latch findITerm Q] connect $previous_net
      incr lockups
    }
    [$flop findITerm SI] connect $previous_net
    lappend report_lines "$chain $position [$flop getName]"
    set output [$flop findITerm QN]
    set previous_net [$output getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [new_net $block "scan_chain_${chain}_$position"]
      $output connect $previous_net
    }
    set previous_source $source
    set previous_clock [$clock_pin getNet]
    set previous_place [list [expr {$x - 200}] $y]
    incr position
  }

  # the chain leaves the partition through a latch, in place of the tie cell that held scan_out low,
  # behind the port buffer if there is one
  set scan_out_net [port_net $block "scan_out\[$chain\]"]
  set out_net $scan_out_net
  while {1} {
    set driver ""
    foreach pin [$out_net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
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
    set out_net [[$driver findITerm A] getNet]
  }
  if {$out_net eq $scan_out_net} {
    set out_net [new_net $block "scan_out_${chain}_latched"]
    add_port_buffer $block $port_buffer_master "scan_output_$chain" "scan_out\[$chain\]" $out_net $scan_out_net
  }
  set latch [add_lockup $block $lockup_master "scan_lockup_${chain}_out" $previous_net $previous_clock $previous_place]
  [$latch findITerm Q] connect $out_net
  incr lockups

  lappend summary "chain $chain: $position flops from scan_in\[$chain\] to scan_out\[$chain\], inverted [expr {$position % 2}]"
}

set lengths [lmap order $orders {llength $order}]
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
if {$spread > 2.0} {
  error "scan_stitch: chain lengths $lengths differ by [format %.2f $spread]%"
}

# the latches came after the grid
global_connect

# chain, position from the scan input, flop; every SDFH inverts from SI to QN
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report [join $summary "\n"]
puts $report "lockup latches: $lockups"
puts $report [join $report_lines "\n"]
close $report
puts "scan_stitch: $chains chains of $lengths flops, [format %.2f $spread]% apart, $lockups lockup latches"

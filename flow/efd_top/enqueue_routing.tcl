# settings that belong to the router alone are kept with the tools
if {[info exists ::env(ROUTER_SETTINGS_TCL)] && $::env(ROUTER_SETTINGS_TCL) ne ""} {
  source $::env(ROUTER_SETTINGS_TCL)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# enqueue bits that cross the other partition of their column: each leaves or enters its partition at the channel,
# and only M7 is open over a partition
set middle [expr {[[$block getDieArea] yMax] / 2}]
set lower_top 0
set upper_bottom [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "efd_part"} {
    set box [$inst getBBox]
    if {[$box yMax] < $middle} {
      set lower_top [expr {max($lower_top, [$box yMax])}]
    } else {
      set upper_bottom [expr {min($upper_bottom, [$box yMin])}]
    }
  }
}

set crossing {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "efd_part"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match enq_* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set box [$iterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$y >= $lower_top - $dbu && $y <= $upper_bottom + $dbu} {
      lappend crossing [$iterm getNet]
    }
  }
}

if {[llength $crossing] == 0} {
  error "enqueue_routing: no enqueue net crosses a partition"
}

# beside the port, in the port strip, where nothing else pulls a buffer
proc port_side {port} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_top [[$block getDieArea] yMax]
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMin] > $die_top / 2 ? $die_top - 2 * $dbu : $dbu}]
  return [list $x $y]
}

# from each, the buffers on to its port and the nets between them
set nets {}
set inserted 0
set kept 0
set moved 0
foreach net $crossing {
  set chain [list $net]
  set buffers {}
  set port "NULL"
  while {1} {
    foreach bterm [$net getBTerms] {
      set port $bterm
    }
    if {$port ne "NULL"} {
      break
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock] || [lsearch $buffers $inst] >= 0} {
        continue
      }
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      lappend buffers $inst
      set other [expr {[$iterm getMTerm] eq [[$inst findITerm A] getMTerm] ? "Y" : "A"}]
      set next [[$inst findITerm $other] getNet]
    }
    if {$next eq "NULL"} {
      break
    }
    set net $next
    lappend chain $net
  }
  if {$port eq "NULL"} {
    lappend nets {*}$chain
    continue
  }

  # Before global placement the port gets its buffer here, of the cell that port buffering picks, and both of
  # its nets are held, so that neither the flow's port buffering nor the repair inside timing-driven placement
  # puts buffers on the wire over the partition.
  if {[llength $buffers] == 0} {
    lassign [port_side $port] x y
    set buffer [insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx3_ASAP7_75t_SL \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name enq_port -net_name enq_port]
    set inst [$block findInst [get_full_name $buffer]]
    set chain [list [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]]
    lappend nets {*}$chain
    set_dont_touch [lmap held $chain {get_nets [$held getName]}]
    incr inserted
    continue
  }
  lappend nets {*}$chain

  # Once the port has its buffer, the wire over the partition is left unbuffered: its 100 um of M7 meet the
  # slew limit, while the repairs would plant buffers in the nearest rows, far off the straight route. The
  # net at the port is free again for hold repair.
  set_dont_touch [get_nets [[lindex $chain 0] getName]]
  unset_dont_touch [get_nets [[lindex $chain end] getName]]
  incr kept

  lassign [port_side $port] x y
  foreach inst $buffers {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
set nets [lsort -unique $nets]
set_net_routing -layers M7 [lmap net $nets {get_nets [$net getName]}]
puts "enqueue_routing: [llength $nets] nets kept to M7 over the partitions, $inserted port buffers put in, $kept left unbuffered, $moved buffers beside their ports"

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

# from each, the buffers on to its port and the nets between them
set die_top [[$block getDieArea] yMax]
set nets {}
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
  lappend nets {*}$chain
  if {$port eq "NULL" || [llength $buffers] == 0} {
    continue
  }

  # Once the port has its buffer, the wire over the partition is left unbuffered: its 100 um of M7 meet the
  # slew limit, while the repairs would plant buffers in the nearest rows, far off the straight route.
  set_dont_touch [get_nets [[lindex $chain 0] getName]]
  incr kept

  # the buffers stand in the port strip beside their port, where nothing else pulls them
  set box [[lindex [$port getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {[$box yMin] > $die_top / 2 ? $die_top - 2 * $dbu : $dbu}]
  foreach inst $buffers {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
}
set nets [lsort -unique $nets]
set_net_routing -layers M7 [lmap net $nets {get_nets [$net getName]}]
puts "enqueue_routing: [llength $nets] nets kept to M7 over the partitions, $kept left unbuffered, $moved buffers beside their ports"

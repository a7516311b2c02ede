# each detached macro clock pin gets a buffer of its own beside it, driven from the net above the
# nearest leaf of the register tree grown from its old net: the pin is then clocked as a sibling of
# that leaf, and its 25 fF do not slow the leaf's registers
set block [ord::get_db_block]

proc tree_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set registers 0
    foreach pin [$current getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set cell [$pin getInst]
      set output ""
      foreach other [$cell getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          set output [$other getNet]
        }
      }
      if {[string match {BUF*} [[$cell getMaster] getName]] && $output ne ""} {
        lappend pending $output
      } elseif {[string match {SDFH*} [[$cell getMaster] getName]] || [string match {DFF*} [[$cell getMaster] getName]]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $current
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return ""
}

set buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set property [odb::dbStringProperty_find $iterm macro_clock_net]
    if {$property eq "NULL"} {
      continue
    }
    set root [$block findNet [$property getValue]]
    if {$root eq "NULL"} {
      error "macro_clock_attach: no net [$property getValue] for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    odb::dbProperty_destroy $property

    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [tree_leaves $root] {
      set driver [net_driver $leaf]
      if {$driver eq ""} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $driver
        set best_distance $distance
      }
    }

    # without a tree above it, the pin goes back on its old net
    if {$best eq ""} {
      $iterm connect $root
      continue
    }

    set leaf_buffer [$best getInst]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "clkbuf_macro_[incr buffers]"]
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    set net [odb::dbNet_create $block "clknet_macro_$buffers"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net

    # in the channel in front of the pin, past the macro's 2 um halo; legalized later
    set reach [expr {round(3.0 * [$block getDbUnitsPerMicron])}]
    if {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax])} {
      set x [expr {[$box xMin] - $reach - [[$buffer getMaster] getWidth]}]
    } else {
      set x [expr {[$box xMax] + $reach}]
    }
    $buffer setLocation $x [expr {round($pin_y)}]
    $buffer setPlacementStatus PLACED
  }
}
global_connect
puts "macro_clock_attach: $buffers macro clock pins on buffers of their own beside the macros"

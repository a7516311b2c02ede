# each detached macro clock pin joins the nearest leaf net of the register tree grown from its old net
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

set attached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set property [odb::dbStringProperty_find $iterm macro_clock_net]
    if {$property eq "NULL"} {
      continue
    }
    set root [$block findNet [$property getValue]]
    if {$root eq "NULL"} {
      error "macro_clock_attach: no net [$property getValue] for [$inst getName]/[[$iterm getMTerm] getName]"
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf [tree_leaves $root] {
      foreach driver [$leaf getITerms] {
        if {[$driver isOutputSignal]} {
          lassign [$driver getAvgXY] found x y
          set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
          }
        }
      }
    }
    if {$best eq ""} {
      set best $root
    }
    $iterm connect $best
    odb::dbProperty_destroy $property
    incr attached
  }
}
puts "macro_clock_attach: $attached macro clock pins hung on the register tree"

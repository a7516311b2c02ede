# The flow gives every tied load a tie cell of its own, which puts 64 of them in front of each macro's write
# mask pins. Those pins stand within 10 um of one another on one edge, so each macro keeps one tie cell of each
# kind for all of its tied pins, and the rest go. Ties of ports and of other cells are left alone.
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set removed 0
set shared {}
foreach macro $macros {
  set kept [dict create]
  foreach pin [$macro getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [llength [$net getITerms]] != 2} {
      continue
    }
    set tie ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
        set tie [$other getInst]
      }
    }
    if {$tie eq ""} {
      continue
    }
    set kind [[$tie getMaster] getName]
    if {![dict exists $kept $kind]} {
      dict set kept $kind $net
      continue
    }
    $pin disconnect
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    $pin connect [dict get $kept $kind]
    if {[lsearch $shared [dict get $kept $kind]] < 0} {
      lappend shared [dict get $kept $kind]
    }
    incr removed
  }
}

# The repairs would give each pin its own tie cell again, whatever the number of pins on a tie, so the kept nets
# are left as they are.
foreach net $shared {
  set_dont_touch [get_nets [$net getName]]
}
puts "macro_ties: $removed tie cells removed, [llength $shared] kept for [llength $macros] macros"

# the placer leaves clock nets out, so a clock gate lands wherever its enable pulls it;
# it is moved to the middle of the registers it clocks, where the tree below it will start
set block [ord::get_db_block]
set moved 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set clock_net [[$gate findITerm GCLK] getNet]
  if {$clock_net eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach pin [$clock_net getITerms] {
    if {[$pin isInputSignal]} {
      set box [[$pin getInst] getBBox]
      incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
      incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
      incr sinks
    }
  }
  if {$sinks == 0} {
    continue
  }
  $gate setLocation [expr {$sum_x / $sinks}] [expr {$sum_y / $sinks}]
  $gate setPlacementStatus PLACED
  incr moved
}
puts "place_clock_gates: $moved clock gates moved to their registers"

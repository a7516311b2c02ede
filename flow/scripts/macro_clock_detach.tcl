# macro clock pins leave the net before the tree is built, so that the tree builder puts no macro
# tree of its own ahead of the registers; the attach script hangs them on the register tree after
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input && is_clock == 1"] {
    set iterm [$inst findITerm [get_property $pin lib_pin_name]]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    odb::dbStringProperty_create $iterm macro_clock_net [$net getName]
    $iterm disconnect
    incr detached
  }
}
puts "macro_clock_detach: $detached macro clock pins taken off their nets"

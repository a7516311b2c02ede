# the platform prices clock wires at 51 ohm/um; the tree runs on M5, which has 19
set_wire_rc -clock -layer M5
source $::env(EFD_TOP_FLOW)/cell_padding.tcl

# Flow-state memory clock pins leave their net before the tree is built, so that the builder puts no macro tree
# of its own ahead of the registers; the attach step hangs them on the register tree. The partitions stay on
# the net as sinks, balanced by the insertion delay in their timing views.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "efd_part"} {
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
if {$detached == 0} {
  error "pre_cts: no memory clock pin found"
}
puts "pre_cts: $detached memory clock pins taken off their nets"

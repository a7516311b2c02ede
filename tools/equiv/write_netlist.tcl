read_db $::env(EQUIV_DB)
set block [ord::get_db_block]

# ports that the reference leaves out
foreach pattern $::env(EQUIV_REMOVE_PORTS) {
  foreach port [$block getBTerms] {
    if {[string match $pattern [$port getName]]} {
      odb::dbBTerm_destroy $port
    }
  }
}

# cells without logic
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set type [[[ord::get_db] findMaster $master] getType]
  if {[regexp {WELLTAP|SPACER|ANTENNA|ENDCAP} $type]} {
    lappend physical $master
  }
}
puts "write_netlist: left out $physical"

write_verilog -remove_cells $physical $::env(EQUIV_NETLIST)

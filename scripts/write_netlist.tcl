read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# taps, fillers and other cells without logic
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {[$inst getMaster] getName}]] {
  set type [[[ord::get_db] findMaster $master] getType]
  if {[regexp {WELLTAP|SPACER|ANTENNA|ENDCAP} $type] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    lappend physical $master
  }
}
puts "write_netlist: left out $physical"

write_verilog -remove_cells $physical $::env(NETLIST_OUT)

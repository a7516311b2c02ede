# The strip of M5 just inside each memory's pin edge is closed while the router works: a via there gets an M4
# patch for minimum area that runs into the ends of the memory's supply rails, 48 nm inside the edge.
# The partitions keep their edges open, since their enqueue pins stand on M5.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m5 [[[ord::get_db] getTech] findLayer M5]
set ::memory_pin_keepouts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "efd_part"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MY"} {
    set low [expr {[$box xMax] - round(0.12 * $dbu)}]
    set high [expr {[$box xMax] - round(0.024 * $dbu)}]
  } else {
    set low [expr {[$box xMin] + round(0.024 * $dbu)}]
    set high [expr {[$box xMin] + round(0.12 * $dbu)}]
  }
  lappend ::memory_pin_keepouts [odb::dbObstruction_create $block $m5 $low [$box yMin] $high [$box yMax]]
}
puts "detail_route: [llength $::memory_pin_keepouts] M5 keep-outs beside memory pins"

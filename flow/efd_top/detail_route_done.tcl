# the keep-outs serve the router alone
foreach obstruction $::memory_pin_keepouts {
  odb::dbObstruction_destroy $obstruction
}
puts "detail_route: [llength $::memory_pin_keepouts] M5 keep-outs removed"
set ::memory_pin_keepouts {}

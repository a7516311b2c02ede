# the keep-outs served the router alone
foreach obstruction $::pin_keepouts {
  odb::dbObstruction_destroy $obstruction
}
puts "detail_route: [llength $::pin_keepouts] M5 keep-outs removed"
set ::pin_keepouts {}

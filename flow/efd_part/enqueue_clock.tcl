# The first enqueue stage captures its 512 bits straight from the north pins against a 0 ps minimum input
# delay, so its clock gate is moved one level up the tree, onto the net above its own tree buffer. That
# clocks those registers about 20 ps early, within the skew allowed at port registers, and saves a hold
# buffer a bit. The second stage stays balanced, since its outputs carry the tight budget.
set block [ord::get_db_block]
set gates [get_cells -filter "ref_name =~ ICG*" u_enq_north.*]
if {[llength $gates] != 1} {
  error "enqueue_clock: [llength $gates] clock gates in the first enqueue stage"
}
set gate [$block findInst [get_full_name $gates]]
set clock_pin [$gate findITerm CLK]
set driver [[$clock_pin getNet] getFirstOutput]
if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
  error "enqueue_clock: the clock of [$gate getName] comes from no tree buffer"
}
set parent [[[$driver getInst] findITerm A] getNet]
$clock_pin disconnect
$clock_pin connect $parent
puts "enqueue_clock: [$gate getName] moved from [[$driver getNet] getName] to [$parent getName]"

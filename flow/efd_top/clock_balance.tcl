# The tree builder leaves the partitions' clock pins early and the axi_clk tree short. Buffers go in, one at a
# time, ahead of each partition's clock pin until its own tree ends at the mean latency of the top's clk
# registers, and at the root of axi_clk until its registers on the crossing match the clk registers that they
# exchange data with.
global buffer_master
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set block [ord::get_db_block]

# insertion delay of the partition's view at a given clock slew: the mean of its shortest and longest
# clock tree path, rising
proc view_insertion {slew} {
  set library ""
  foreach file $::env(ADDITIONAL_LIBS) {
    if {[string match *efd_part_*.lib $file]} {
      set library $file
    }
  }
  set handle [open $library]
  set text [read $handle]
  close $handle
  regexp {index_1 *\("([^"]*)"\)} $text -> index
  set index [split $index ,]
  set column 0
  foreach value $index {
    if {$value <= $slew} {
      set column [lsearch -exact $index $value]
    }
  }
  set delays {}
  foreach kind {min max} {
    if {![regexp "timing_type : ${kind}_clock_tree_path;\[^\}\]*cell_rise\[^\}\]*values\\(\"(\[^\"\]*)\"" $text -> row]} {
      error "clock_balance: $library has no ${kind}_clock_tree_path"
    }
    lappend delays [lindex [split $row ,] $column]
  }
  return [expr {([lindex $delays 0] + [lindex $delays 1]) / 2.0}]
}

proc latency {pin} {
  return [get_property $pin arrival_max_rise]
}

proc mean_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [latency $pin]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# a buffer between a net and the given loads, and its removal
proc add_buffer {net loads name} {
  global buffer_master
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  lassign [[lindex $loads 0] getAvgXY] found x y
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc remove_buffer {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  odb::dbInst_destroy $buffer
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
}

# buffers in front of the loads, while each brings the error, a command's result, nearer to zero
proc balance {net_command loads_command error_command name} {
  estimate_parasitics -placement
  set error [uplevel #0 $error_command]
  set start $error
  set count 0
  while {$count < 32} {
    set buffer [add_buffer [uplevel #0 $net_command] [uplevel #0 $loads_command] "${name}_$count"]
    estimate_parasitics -placement
    set after [uplevel #0 $error_command]
    if {abs($after) >= abs($error)} {
      remove_buffer $buffer
      break
    }
    set error $after
    incr count
  }
  estimate_parasitics -placement
  return [list $start $error $count]
}

# latencies are compared without derates at the slow corner, as the view's insertion delay is given
unset_timing_derate

# the descriptor capture registers move first, so that the partitions follow the registers' final mean
source $::env(EFD_TOP_FLOW)/descriptor_clock.tcl

# top registers of clk, without the partitions and memories
estimate_parasitics -placement
set ::register_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
  if {![get_property [$pin instance] is_macro]} {
    lappend ::register_pins $pin
  }
}
set target [mean_latency $::register_pins]

# partitions: pin arrival and the view's insertion against the registers' mean
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "efd_part"} {
    continue
  }
  set ::balance_iterm [$inst findITerm clk]
  set ::balance_pin [get_pins [$inst getName]/clk]
  set ::balance_target $target
  lassign [balance {$::balance_iterm getNet} {list $::balance_iterm} \
    {expr {$::balance_target - [latency $::balance_pin] - [view_insertion [get_property $::balance_pin slew_max_rise]]}} \
    "clkbuf_[$inst getName]_delay"] start error count
  puts [format "clock_balance: %s ends %.1f ps before the registers' mean of %.1f ps, %.1f ps after %d buffers" \
    [$inst getName] $start $target $error $count]
}

# axi_clk: the registers of each clock on the crossing
set ::crossing {clk {} axi_clk {}}
foreach {from to} {clk axi_clk axi_clk clk} {
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
                  -group_path_count 10000 -endpoint_path_count 1] {
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] clock [list $from $to] {
      if {[get_property $pin is_port] || [get_property [$pin instance] is_macro]} {
        continue
      }
      foreach clock_pin [get_pins -quiet -of_objects [$pin instance] -filter "is_clock == 1"] {
        dict set ::crossing $clock [get_full_name $clock_pin] $clock_pin
      }
    }
  }
}
foreach clock {clk axi_clk} {
  if {[dict size [dict get $::crossing $clock]] == 0} {
    error "clock_balance: no $clock register on the crossing"
  }
}
proc axi_port_loads {} {
  set loads {}
  foreach iterm [[[[ord::get_db_block] findBTerm axi_clk] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
lassign [balance {[[ord::get_db_block] findBTerm axi_clk] getNet} axi_port_loads \
  {expr {[mean_latency [dict values [dict get $::crossing clk]]] - [mean_latency [dict values [dict get $::crossing axi_clk]]]}} \
  clkbuf_axi_clk_delay] start error count
puts [format "clock_balance: %d clk and %d axi_clk registers on the crossing, axi_clk %.1f ps early, %.1f ps after %d buffers" \
  [dict size [dict get $::crossing clk]] [dict size [dict get $::crossing axi_clk]] $start $error $count]
global_connect
source $::env(EFD_TOP_FLOW)/constraints.tcl

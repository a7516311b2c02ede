# The descriptor ports have no minimum input delay, so their capture registers, clocked at the tree's mean,
# need about three hold buffers a bit. Each branch of the tree that serves those registers alone (a lane's
# input clock gate) is fed from higher up the tree by a buffer of its own, so that its registers stand
# nearest DESCRIPTOR_CLOCK_ADVANCE before the other registers' mean at the slow corner. The procs are those
# of clock_balance.tcl, which sources this file.
set block [ord::get_db_block]
estimate_parasitics -placement

# capture registers of the descriptor ports, and the other registers of clk
set endpoints {}
foreach cell [get_cells -of_objects [get_fanout -from [get_ports {desc_valid* desc_data*}] -endpoints_only]] {
  dict set endpoints [get_full_name $cell] 1
}
set ::descriptor_capture {}
set registers {}
set others {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set name [get_full_name [$pin instance]]
  if {[get_property [$pin instance] is_macro]} {
    continue
  }
  if {[dict exists $endpoints $name]} {
    dict set ::descriptor_capture [[$block findInst $name] getName] 1
    lappend registers $pin
  } else {
    lappend others $pin
  }
}
if {[llength $registers] == 0} {
  error "descriptor_clock: no capture register of the descriptor ports"
}

# Lockup latches take their data half a cycle later, so they may go with a branch.
foreach cell [all_registers -clock clk -level_sensitive -cells] {
  dict set ::descriptor_capture [[$block findInst [get_full_name $cell]] getName] 1
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock input of a buffer or clock gate
proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

# a net serves the capture registers alone when every load is one of them, a lockup latch, or drives such a net
proc serves_capture {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[dict exists $::descriptor_capture [$inst getName]]} {
      continue
    }
    set output ""
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set output [$other getNet]
      }
    }
    if {$output eq "" || [$output getSigType] ne "CLOCK" || ![serves_capture $output]} {
      return 0
    }
  }
  return 1
}

# the input pin at the head of each register's own branch, and the registers under it
set branches {}
foreach pin $registers {
  set iterm [[$block findInst [get_full_name [$pin instance]]] findITerm [get_property $pin lib_pin_name]]
  while {[serves_capture [$iterm getNet]]} {
    set driver [net_driver [$iterm getNet]]
    if {$driver eq ""} {
      break
    }
    set input [clock_input [$driver getInst]]
    if {$input eq ""} {
      break
    }
    set iterm $input
  }
  dict lappend branches $iterm $pin
}

# whether a branch's error (ps after the target) is better than another: not ahead before ahead, then nearer
proc trim_better {trial error} {
  if {($trial >= 0) != ($error >= 0)} {
    return [expr {$trial >= 0}]
  }
  return [expr {abs($trial) < abs($error)}]
}

# A buffer of the branch's own takes its clock from ever higher nets of the tree, beside their drivers, until
# the branch is early; the balance then adds buffers in front of the branch until it is nearest the target.
set ::descriptor_target [expr {[mean_latency $others] - $::env(DESCRIPTOR_CLOCK_ADVANCE)}]
set count 0
dict for {head pins} $branches {
  # a few lone registers would cost about as many buffers of their own as the hold buffers they save
  if {[llength $pins] < 8} {
    continue
  }
  set ::descriptor_head $head
  set ::descriptor_pins $pins
  set start [expr {[mean_latency $pins] - $::descriptor_target}]
  set error $start
  set feed ""
  while {$error > 0} {
    set net [expr {$feed eq "" ? [$head getNet] : [[$feed findITerm A] getNet]}]
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    if {$feed eq ""} {
      set feed [add_buffer $upper [list $head] "clkbuf_descriptor_${count}_feed"]
    } else {
      [$feed findITerm A] disconnect
      [$feed findITerm A] connect $upper
    }
    $feed setLocation {*}[[$driver getInst] getLocation]
    estimate_parasitics -placement
    set error [expr {[mean_latency $pins] - $::descriptor_target}]
  }
  lassign [balance {$::descriptor_head getNet} {list $::descriptor_head} \
    {expr {[mean_latency $::descriptor_pins] - $::descriptor_target}} "clkbuf_descriptor_$count"] early error added

  # The feed's size, and one more buffer of any size ahead of the branch, trim what is left. A branch ahead of
  # the target adds to the port skew, which has a bar, while one behind it only costs hold buffers, so the trim
  # takes the pair that leaves the branch nearest the target but not ahead of it, and the least ahead where
  # every pair leaves it ahead.
  set sizes [concat BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L $::env(CTS_BUF_LIST)]
  set feed_sizes [expr {$feed eq "" ? [list ""] : $sizes}]
  set best_feed [expr {$feed eq "" ? "" : [[$feed getMaster] getName]}]
  set best_extra ""
  foreach extra [concat [list ""] $sizes] {
    set buffer ""
    if {$extra ne ""} {
      set buffer [add_buffer [$head getNet] [list $head] "clkbuf_descriptor_${count}_trim"]
      $buffer swapMaster [[ord::get_db] findMaster $extra]
    }
    foreach name $feed_sizes {
      if {$name ne ""} {
        $feed swapMaster [[ord::get_db] findMaster $name]
      }
      estimate_parasitics -placement
      set trial [expr {[mean_latency $pins] - $::descriptor_target}]
      if {[trim_better $trial $error]} {
        set best_feed $name
        set best_extra $extra
        set error $trial
      }
    }
    if {$buffer ne ""} {
      remove_buffer $buffer
    }
  }
  if {$feed ne ""} {
    $feed swapMaster [[ord::get_db] findMaster $best_feed]
  }
  if {$best_extra ne ""} {
    set buffer [add_buffer [$head getNet] [list $head] "clkbuf_descriptor_${count}_trim"]
    $buffer swapMaster [[ord::get_db] findMaster $best_extra]
    incr added
  }
  estimate_parasitics -placement
  set error [expr {[mean_latency $pins] - $::descriptor_target}]
  if {$error < 0} {
    puts [format "descriptor_clock: %s stays %.1f ps ahead of the target" [[$head getInst] getName] [expr {-$error}]]
  }
  puts [format "descriptor_clock: %s with %d registers, %.1f ps after the target, %.1f ps after %d buffers" \
    [[$head getInst] getName] [llength $pins] $start $error [expr {$added + ($feed ne "")}]]
  incr count
}
puts [format "descriptor_clock: %d branches moved, registers %.1f ps before the other registers' mean" \
  $count [expr {[mean_latency $others] - [mean_latency $registers]}]]

# Hold repair with the kit's delay cells.
#
# The platform's list of cells not to be used bars every cell of fractional drive (*xp*), and with them the
# kit's hold buffers HB1xp67 to HB4xp67, so hold repair strings plain buffers: two or three on a path that
# one delay cell would serve. Hold repair alone may use them; setup and design repair keep the flow's list.
# Hook scripts are sourced inside a procedure, so these are defined in the global namespace.

proc ::efd_hold_cells {} {
  set cells [get_lib_cells -quiet {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
  if {[llength $cells] == 0} {
    error "hold_cells: no HB*xp67 cell in the libraries that are read"
  }
  return $cells
}

# repair_timing -hold with the delay cells freed for this call alone; arguments go to repair_timing
proc ::efd_repair_hold {args} {
  set cells [::efd_hold_cells]
  unset_dont_use $cells
  set status [catch {repair_timing -hold {*}$args} result options]
  set_dont_use $cells
  return -options $options $result
}

# The flow's global route stage sets its list of cells and then calls repair_timing_helper for setup and
# hold at once, with no hook between. Sourced from the hook before global route, this makes that helper
# repair setup first and then, if hold is 1, hold with the delay cells freed. With hold 0 the stage repairs
# setup alone and leaves hold to the ECO on extracted wires.
proc ::efd_split_repair_timing_helper {{hold 1}} {
  set ::efd_grt_hold_repair $hold
  if {[info commands ::efd_flow_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::efd_flow_repair_timing_helper
    proc ::repair_timing_helper {args} {
      ::efd_flow_repair_timing_helper -setup {*}$args
      if {!$::efd_grt_hold_repair} {
        return
      }
      set cells [::efd_hold_cells]
      unset_dont_use $cells
      set status [catch {::efd_flow_repair_timing_helper -hold {*}$args} result options]
      set_dont_use $cells
      return -options $options $result
    }
  }
}

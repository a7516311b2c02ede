# signoff sets SIGNOFF_MODE, and the flow may set SDC_MODE
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
} else {
  set mode func
}
if {$mode ni {func mbist shift capture}} {
  error "efd_part.sdc: unknown mode $mode"
}

# core clock
if {$mode eq "shift"} {
  set core_period 10000
} else {
  set core_period 833
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the counter macros have a typical view only, so they carry a wider derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# test control
# The kit's flip-flops have only QN, so each value on a pin is the complement of the register's.
set bist_state_low {u_mbist.state[0]$*/QN}
set bist_state_high {u_mbist.state[1]$*/QN}

switch $mode {
  func {
    # functional mode: no scan, no test mode, no memory test
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
  }
  mbist {
    # memory test at speed: no scan, no test mode
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
    # run level held high, as it is for the whole run
    set_case_analysis 1 [get_ports mbist_run]
    # engine held in its march state (state 1), which selects the test side of every memory mux
    set_case_analysis 0 [get_pins $bist_state_low]
    set_case_analysis 1 [get_pins $bist_state_high]
  }
  shift {
    # scan shift: every scan flop takes its scan input, test mode held for the whole test
    set_case_analysis 1 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  }
  capture {
    # scan capture at speed: functional paths with test mode set
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 1 [get_ports test_mode]
  }
}

# port drivers and loads
# Timing views are written without the driver, whose delay would otherwise be counted into every arc.
if {![info exists ::env(SDC_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# update bus and controls from the top's registers
set from_top [get_ports {upd_* rst_n cfg_* drop_clear mbist_run test_mode}]
set_input_delay {*}$core -min 0 $from_top
set_input_delay {*}$core -max 400 $from_top

# results and status to the top's registers
set to_top [get_ports {res_* drop_count* init_done mbist_done mbist_fail*}]
set_output_delay {*}$core -min 0 $to_top
set_output_delay {*}$core -max 500 $to_top

# enqueue bus, through the top's wires between its ports and the partition edges
set_input_delay {*}$core -min 0 [get_ports enq_in_*]
set_input_delay {*}$core -max 400 [get_ports enq_in_*]
set_output_delay {*}$core -min 0 [get_ports enq_out_*]
set_output_delay {*}$core -max 500 [get_ports enq_out_*]

# scan
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_input_delay {*}$core -max 5500 [get_ports scan_in*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set_output_delay {*}$core -max 4500 [get_ports scan_out*]
if {$mode eq "shift"} {
  set_input_delay {*}$core -min 0 [get_ports scan_en]
  set_input_delay {*}$core -max 5000 [get_ports scan_en]
}

# scan ports outside shift, once the chains are stitched after placement
set chains [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]
if {$mode ne "shift" && [llength $chains]} {
  # Scan flops take their functional input while scan_en is clear, so the chains carry nothing here.
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}

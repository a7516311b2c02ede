# signoff sets SIGNOFF_MODE, and the flow may set SDC_MODE
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(SDC_MODE)]} {
  set mode $::env(SDC_MODE)
} else {
  set mode func
}
if {$mode ni {func mbist shift capture}} {
  error "efd_top.sdc: unknown mode $mode"
}

# core clock
if {$mode eq "shift"} {
  set core_period 10000
  set axi_divide 1
} else {
  set core_period 833
  set axi_divide 2
}
create_clock -name clk -period $core_period [get_ports clk]

# axi_clk is divided from clk outside the block with rising edges aligned, so its paths to and from clk are
# timed as synchronous; the tester drives both pins from one source while shifting
create_generated_clock -name axi_clk -source [get_ports clk] -divide_by $axi_divide [get_ports axi_clk]

# tap clock
create_clock -name tck -period 20000 [get_ports tck]

set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# the flow-state macros have a typical view only, so they carry a wider derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# test control pins
# The kit's flip-flops have only QN, so each value below is the complement of the register's.
set tap_test_mode {u_tap.test_mode$*/QN}
set core_test_mode {u_sync_test_mode.stable$*/QN}
set core_bist_run {u_sync_bist_run.stable$*/QN}
set bist_state_low {u_mbist.state[0]$*/QN}
set bist_state_high {u_mbist.state[1]$*/QN}

switch $mode {
  func {
    # functional mode: no scan, no test mode
    set_case_analysis 0 [get_ports scan_en]
    # test mode register and its synchronizer held clear
    set_case_analysis 1 [get_pins $tap_test_mode]
    set_case_analysis 1 [get_pins $core_test_mode]
  }
  mbist {
    # memory test at speed: no scan, no test mode
    set_case_analysis 0 [get_ports scan_en]
    # test mode register and its synchronizer held clear
    set_case_analysis 1 [get_pins $tap_test_mode]
    set_case_analysis 1 [get_pins $core_test_mode]
    # synchronized run bit held set, as it is for the whole run
    set_case_analysis 0 [get_pins $core_bist_run]
    # engine held in its march state (state 1), which selects the test side of every memory mux
    set_case_analysis 0 [get_pins $bist_state_low]
    set_case_analysis 1 [get_pins $bist_state_high]
  }
  shift {
    # scan shift: every scan flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]
    # test mode register and its synchronizer held set for the whole test
    set_case_analysis 0 [get_pins $tap_test_mode]
    set_case_analysis 0 [get_pins $core_test_mode]
  }
  capture {
    # scan capture at speed: functional paths with test mode set
    set_case_analysis 0 [get_ports scan_en]
    # test mode register and its synchronizer held set for the whole test
    set_case_analysis 0 [get_pins $tap_test_mode]
    set_case_analysis 0 [get_pins $core_test_mode]
  }
}

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axi [at_mean_arrival axi_clk]
set tap [at_mean_arrival tck]

# descriptors
set_input_delay {*}$core -min 0 [get_ports {desc_valid* desc_data*}]
set_input_delay {*}$core -max 330 [get_ports {desc_valid* desc_data*}]
set_output_delay {*}$core -min 0 [get_ports desc_ready*]
set_output_delay {*}$core -max 375 [get_ports desc_ready*]

# steering decisions
set_output_delay {*}$core -min 0 [get_ports steer_*]
set_output_delay {*}$core -max 375 [get_ports steer_*]

# dequeue notices
set_input_delay {*}$core -min 0 [get_ports {deq_valid* deq_flow*}]
set_input_delay {*}$core -max 420 [get_ports {deq_valid* deq_flow*}]
set_output_delay {*}$core -min 0 [get_ports deq_ready*]
set_output_delay {*}$core -max 375 [get_ports deq_ready*]

# enqueue bus
set_input_delay {*}$core -min 0 [get_ports enq_in_*]
set_input_delay {*}$core -max 330 [get_ports enq_in_*]
set_output_delay {*}$core -min 0 [get_ports enq_out_*]
set_output_delay {*}$core -max 375 [get_ports enq_out_*]

# axi4-lite
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready
                           s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid
                            s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi -min 0 $axi_inputs
set_input_delay {*}$axi -max 670 $axi_inputs
set_output_delay {*}$axi -min 0 $axi_outputs
set_output_delay {*}$axi -max 670 $axi_outputs

# tap
set_input_delay {*}$tap -min 0 [get_ports {tms tdi}]
set_input_delay {*}$tap -max 5000 [get_ports {tms tdi}]
set_output_delay {*}$tap -min 0 [get_ports tdo]
set_output_delay {*}$tap -max 5000 [get_ports tdo]

# scan
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_input_delay {*}$core -max 4000 [get_ports scan_in*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set_output_delay {*}$core -max 4000 [get_ports scan_out*]
if {$mode eq "shift"} {
  set_input_delay {*}$core -min 0 [get_ports scan_en]
  set_input_delay {*}$core -max 4000 [get_ports scan_en]
}

# functional ports while shifting
if {$mode eq "shift"} {
  set functional_inputs [get_ports {desc_valid* desc_data* deq_valid* deq_flow* enq_in_*}]
  set functional_outputs [get_ports {desc_ready* steer_* deq_ready* enq_out_*}]
  # Every flop takes its scan input while scan_en is set, so nothing captures what these ports carry.
  set_false_path -from [concat $functional_inputs $axi_inputs]
  set_false_path -to [concat $functional_outputs $axi_outputs]
}

# scan ports outside shift, once the chains are stitched after placement
set chains [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]
if {$mode ne "shift" && [llength $chains]} {
  # Scan flops take their functional input while scan_en is clear, so the chains carry nothing here.
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}

# asynchronous resets
# Each reset is released through a two-flop synchronizer. Its assertion also reaches the outputs that it clears
# at once and the registers that take the synchronizer's output as a synchronous reset, so every path from the
# port is bounded to one core cycle. The AXI channel's registers take the assertion from one flop more, at one
# axi_clk edge, so a write reaches the clk side whole or not at all.
# In test mode the synchronizers are bypassed and the tester changes the resets only between patterns.
if {$mode in {func mbist}} {
  set reset_bound $core_period
} else {
  set reset_bound 5000
}
set_max_delay -ignore_clock_latency -from [get_ports {rst_n s_axi_aresetn}] $reset_bound
# The tap clears directly from trst_n while tms holds it in test-logic-reset, so any release time is safe.
set_max_delay -ignore_clock_latency -from [get_ports trst_n] 5000

# tap and core crossings
# Test mode, the run bit and the bist status cross through two-flop synchronizers. The bist fail bits and
# cycle count are final two clk edges before the done bits show, and the bound of one core cycle keeps them
# ahead of the done bits at every tck capture. Hold is not checked on these crossings.
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $core_period
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $core_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]

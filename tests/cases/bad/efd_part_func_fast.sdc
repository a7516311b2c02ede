# core clock
create_clock -name clk -period 833 [get_ports clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_propagated_clock [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# budgets from the register nearest the mean clock arrival at the fast corner
set core [list -clock clk -reference_pin [get_pins {g_bank[1].u_bank.entry_lanes[3][12]$_DFF_P_/CLK}]]

# update bus and controls from the top's registers
set from_top [get_ports {upd_* rst_n cfg_* drop_clear mbist_run test_mode}]
set_input_delay {*}$core -min 0 $from_top
set_input_delay {*}$core -max 400 $from_top

# results and status to the top's registers
set to_top [get_ports {res_* drop_count* init_done mbist_done mbist_fail*}]
set_output_delay {*}$core -min 0 $to_top
set_output_delay {*}$core -max 500 $to_top

# enqueue bus, with the early delay of bit 499 5 ps below its budget
set_input_delay {*}$core -min 0 [get_ports enq_in_*]
set_input_delay {*}$core -min -5 [get_ports {enq_in_data[499]}]
set_input_delay {*}$core -max 400 [get_ports enq_in_*]
set_output_delay {*}$core -min 0 [get_ports enq_out_*]
set_output_delay {*}$core -max 500 [get_ports enq_out_*]

# scan, unused outside shift
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_input_delay {*}$core -max 5500 [get_ports scan_in*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
set_output_delay {*}$core -max 4500 [get_ports scan_out*]
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]

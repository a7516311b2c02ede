# port budgets count from the mean clock arrival, which exists only once the tree is built
set ::clock_tree_built 1
read_sdc $::env(EFD_TOP_SDC)
set_propagated_clock [all_clocks]

# scan_en is left free in the layout, so that hold is repaired on the shift paths too;
# sign-off holds it by case analysis in every mode but shift
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]

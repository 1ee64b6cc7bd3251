source constraints/queries.tcl

# CLOCK
create_clock -name scan_clk -period 10000 [find_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift is on, so every flop takes its scan input.
set_case_analysis 1 [find_ports scan_en]
# test_mode is 1 in shift, so every clock gate is open, the divider passes
# clk straight through and the reset synchronizers are bypassed.
set_case_analysis 1 [find_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# BOUNDARY
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival scan_clk]

# TESTER
# In shift the tester drives every pin on scan_clk, the resets included,
# since test_mode bypasses their synchronizers.
set tester_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 2000 $tester_inputs
set_input_delay {*}$outside -min 0 $tester_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

source constraints/queries.tcl

# CLOCKS
create_clock -name clk -period 943 [find_ports clk]
# axil_clk is clk passed by the divider's gate in every other cycle, so it
# rises with clk edge 1, falls with edge 2 and rises again with edge 5. It is
# created on the gate output after the enable register, where the tree
# builder can trace it.
create_generated_clock -name axil_clk -source [find_ports clk] -edges {1 2 5} \
    [find_pins u_clock_div.u_gate.u_icg/GCLK]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# Scan shift is off in function.
set_case_analysis 0 [find_ports scan_en]
# test_mode is 0 in function, so the reset synchronizers are in the path and
# the divider divides.
set_case_analysis 0 [find_ports test_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# BOUNDARY
# Timing views are written without a boundary driver, as the partitions'
# are, and the view session sets the inputs' transitions itself.
if {![info exists ::writing_views] || !$::writing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set axil_outside [at_mean_arrival axil_clk]

# SNAPSHOT STREAM
set snapshot_inputs [find_ports {snap_valid snap_last snap_data*}]
set_input_delay {*}$outside -max 425 $snapshot_inputs
set_input_delay {*}$outside -min 0 $snapshot_inputs
set_output_delay {*}$outside -max 425 [find_ports snap_ready]
set_output_delay {*}$outside -min 0 [find_ports snap_ready]

# RESULT STREAM
set result_outputs [find_ports {res_valid res_last res_data*}]
set_output_delay {*}$outside -max 380 $result_outputs
set_output_delay {*}$outside -min 0 $result_outputs
set_input_delay {*}$outside -max 380 [find_ports res_ready]
set_input_delay {*}$outside -min 0 [find_ports res_ready]

# AXI4-LITE
set axil_inputs [find_ports -filter "direction == input" s_axil_*]
set axil_outputs [find_ports -filter "direction == output" s_axil_*]
set_input_delay {*}$axil_outside -max 850 $axil_inputs
set_input_delay {*}$axil_outside -min 0 $axil_inputs
set_output_delay {*}$axil_outside -max 850 $axil_outputs
set_output_delay {*}$axil_outside -min 0 $axil_outputs
set_output_delay {*}$outside -max 425 [find_ports axil_phase]
set_output_delay {*}$outside -min 0 [find_ports axil_phase]

# SCAN PORTS
set_input_delay {*}$outside -max 425 [find_ports scan_in*]
set_input_delay {*}$outside -min 0 [find_ports scan_in*]
set_output_delay {*}$outside -max 380 [find_ports scan_out*]
set_output_delay {*}$outside -min 0 [find_ports scan_out*]

# RESETS
set reset_pins [find_ports {rst_n axil_rst_n}]
# Both reset pins are asynchronous and reach only the first stage of their
# synchronizers. The bound keeps a pin edge within one clk period of that
# stage, so the specified minimum reset length of 5 cycles still holds there.
# No hold check applies to an asynchronous pin. In shift, though, the tester
# drives the pins on the clock (route_r3 ended 101 ps short from rst_n in
# shift), so the flow's repair sessions set ::repair_reset_hold and time
# them for hold as the shift constraints do.
# Counted from the reference register, though, the bound below would take
# that register's clock latency (860 ps) as part of the path and read the
# pin's path to snap_ready 550 ps short, so the repair sessions drop the
# setup side, which sign-off keeps.
if {[info exists ::repair_reset_hold] && $::repair_reset_hold} {
    set_input_delay {*}$outside -max 0 $reset_pins
    set_input_delay {*}$outside -min 0 $reset_pins
    set_false_path -setup -from $reset_pins
} else {
    set_input_delay -clock clk 0 $reset_pins
    set_false_path -hold -from $reset_pins
}
set_max_delay 943 -ignore_clock_latency -from $reset_pins

source constraints/queries.tcl

# CLOCK
create_clock -name $clock_name -period $clock_period [find_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# MODE
# scan_en is 0 in function and 1 in shift, so the scan muxes and clock gates
# are timed in the state each mode uses.
set_case_analysis $scan_enable [find_ports scan_en]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The SRAM has a typical view only, so it takes twice the on-chip variation.
set_timing_derate -early -cell_delay 0.90 [find_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [find_lib_cells */fakeram_256x128]

# BOUNDARY
set data_inputs [all_inputs -no_clocks]
set data_outputs [all_outputs]
# Timing views are written without a boundary driver, because
# write_timing_model would add its delay to every arc of the view. The view
# session sets the data inputs' transitions itself.
if {![info exists ::writing_views] || !$::writing_views} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [find_ports clk]
}
set_load 10 $data_outputs

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival $clock_name]

# CHANNEL REPEATERS
# The budgets are read from the sign-off configuration's [[timing.port]]
# entry (ns), so the flow and sign-off time the ports alike.
proc port_budget {level key} {
    set file [open signoff/$level.toml r]
    set text [read $file]
    close $file
    if {![regexp -line "^$key\\s*=\\s*\\\[\\s*(\\S+)\\s*,\\s*(\\S+)\\s*\\\]" $text -> low high]} {
        error "SDC: no $key in signoff/$level.toml"
    }
    return [list [expr {$low * 1000}] [expr {$high * 1000}]]
}
lassign [port_budget $level input_ns] input_min input_max
lassign [port_budget $level output_ns] output_min output_max
set_input_delay {*}$outside -max $input_max $data_inputs
set_input_delay {*}$outside -min $input_min $data_inputs
set_output_delay {*}$outside -max $output_max $data_outputs
set_output_delay {*}$outside -min $output_min $data_outputs

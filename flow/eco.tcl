set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/route.odb
source flow/corners.tcl
read_repair_corners

set block [ord::get_db_block]
set level $::env(LEVEL)
set max_layer $::env(MAX_LAYER)
set legalize_options {}
if {$level eq "bre_top"} {
  set legalize_options {-max_displacement {2000 400}}
}

# CONSTRAINTS
# As in the route stage: scan_en (and test_mode at the top) are free, and at
# the top the paths between clk and axil_clk stay out of hold repair.
set ::clock_tree_built 1
source $::env(CHECKS_TCL)
read_checked_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
if {$level eq "bre_top"} {
  unset_case_analysis [get_ports test_mode]
  set_false_path -hold -from [get_clocks axil_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks axil_clk]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
unset_dont_use {HB*xp67_ASAP7_75t_*}

# EXTRACTED PARASITICS
# The estimates of placement and global routing left the routed slice of run
# route_r2 at -11 ps of setup, -3 ps of hold and 15 pins over the slew limit
# at sign-off, so the last repair reads the extracted wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
utl::report "eco: before repair, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -violators

# REPAIR
# Cells that the repair leaves as they are stay where they are: only new and
# resized cells move in legalization.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
repair_design
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 8 -max_buffer_percent 40
repair_timing -setup -setup_margin 5 -repair_tns 100

set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] &&
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    incr changed
  }
}
utl::report "eco: $changed new or changed cells"
detailed_placement {*}$legalize_options
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# ROUTING AGAIN
# An incremental global route on a routed partition had not ended after 30
# minutes in a trial, so every signal wire is removed and the router runs
# in full on the repaired placement.
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
filler_placement {DECAP*_ASAP7_75t_R FILLER*_ASAP7_75t_R DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_SL FILLER*_ASAP7_75t_SL}
check_placement -verbose
global_connect
set_global_routing_layer_adjustment M2-$max_layer 0.3
if {$level eq "bre_top"} {
  set_global_routing_layer_adjustment M6-M7 0.1
}
global_route -congestion_iterations 50 \
  -congestion_report_file $::env(BUILD_DIR)/eco_congestion.rpt
estimate_parasitics -global_routing
utl::report "eco: after repair, global routes"
report_worst_slack -max
report_worst_slack -min
detailed_route \
  -output_drc $::env(BUILD_DIR)/eco_drc.rpt \
  -droute_end_iter 64 \
  -verbose 1
check_antennas -report_file $::env(BUILD_DIR)/eco_antenna.rpt

write_db $::env(BUILD_DIR)/eco.odb

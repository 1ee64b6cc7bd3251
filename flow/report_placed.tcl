set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/placed.odb
foreach lib $::env(SS_LIB_FILES) {
  read_liberty $lib
}

# The SDC carries the clocks, uncertainty and the 5% OCV derates.
source $::env(CHECKS_TCL)
read_checked_sdc $::env(SDC_FUNC)
check_constraints

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
estimate_parasitics -placement

set report $::env(BUILD_DIR)/placed_timing.rpt
set level $::env(LEVEL)

# TIMING AT SS
proc timing_reports {level} {
  utl::report "$level placed, SS 0.63 V 100 C, placement parasitics, ideal clocks"
  report_wns
  report_tns
  report_worst_slack -min
  report_design_area
  report_cell_usage
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -group_path_count 5 -format end
  report_checks -path_delay max -fields {slew cap fanout} -digits 1

  # The partial output register must keep 400 ps of setup slack for the
  # rounding revision.
  if {$level eq "bre_slice"} {
    set part_regs [get_fanin -to [get_ports {part_re* part_im*}] -only_cells -startpoints_only]
    utl::report "rounding stage: setup slack into the part_* output register"
    report_checks -path_delay max -format end \
      -to [get_pins -of_objects $part_regs -filter "direction == input && name == D"]
  }
}
tee -file $report -quiet "timing_reports $level"

# PLACEMENT PICTURE
# Supply straps and physical cells are hidden, so the SRAMs and the cell
# spread stay readable. At coarser than 0.2 um a pixel the viewer stops
# drawing standard cells. It is saved ahead of global routing, which can
# take long at the top.
save_image -resolution 0.2 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} -display_option {Misc/Instances/Names false} \
  $::env(BUILD_DIR)/place_$level.png

# CONGESTION
set_global_routing_layer_adjustment M2-$::env(MAX_LAYER) 0.3
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(BUILD_DIR)/placed_congestion.rpt

# CONGESTION PICTURE
save_image -resolution 0.2 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option [list "Heat Maps/Routing Congestion" true] \
  $::env(BUILD_DIR)/congestion_$level.png

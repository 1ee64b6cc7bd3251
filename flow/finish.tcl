set_thread_count $::env(THREADS)
# The partitions finish their touchup stage's database, the top that of its
# hold stage (FINISH_INPUT, set by flow/pnr.mk).
set finish_input touchup.odb
if {[info exists ::env(FINISH_INPUT)]} {
  set finish_input $::env(FINISH_INPUT)
}
read_db $::env(BUILD_DIR)/$finish_input
source flow/corners.tcl
read_repair_corners

set level $::env(LEVEL)

# FINAL DATABASE
# The database and DEF are written ahead of extraction, which drops the
# router's patches.
global_connect
# PORT NET NAMES
# At the top, each east-region scan segment starts from the net that the last
# partition's scan_out drives, which kept the name of the scan_out port after
# stitching moved the port to the segment's end. Written out under that name,
# the net is the port itself in the netlist, which then has two drivers (seen
# in the top's trial at sign-off), so such nets are renamed.
foreach bterm [[ord::get_db_block] getBTerms] {
  set namesake [[ord::get_db_block] findNet [$bterm getName]]
  if {$namesake ne "NULL" && $namesake ne [$bterm getNet]} {
    set name [string map {[ _ ] {}} [$bterm getName]]_link
    utl::report "finish: net [$namesake getName] renamed $name, since port [$bterm getName] is on [[$bterm getNet] getName]"
    $namesake rename $name
  }
}

# The top's M5 obstructions over the partitions only steered its routing,
# and stay out of the layout.
foreach obstruction [[ord::get_db_block] getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_db $::env(BUILD_DIR)/final.odb
write_def $::env(BUILD_DIR)/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(BUILD_DIR)/final.v

# EXTRACTED TIMING
set ::clock_tree_built 1
source $::env(CHECKS_TCL)
read_checked_sdc $::env(SDC_FUNC)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(BUILD_DIR)/final.spef
# Read back for each corner, since the extraction annotates one corner only.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(BUILD_DIR)/final.spef
}

set report $::env(BUILD_DIR)/final_timing.rpt
proc final_reports {level} {
  utl::report "$level routed, extracted, propagated clocks, function mode"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_clock_skew
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
  report_design_area
  report_cell_usage
}
tee -file $report -quiet "final_reports $level"

# LAYOUT PICTURE
save_image -resolution 0.2 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/* false} -display_option {Misc/Instances/Names false} \
  $::env(BUILD_DIR)/final_$level.png

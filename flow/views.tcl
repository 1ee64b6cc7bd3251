set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/final.odb
source flow/corners.tcl
set corner $::env(VIEW_CORNER)
read_view_corner $corner
set level $::env(LEVEL)

# The view is written from the SDC without a driver on clk, because
# write_timing_model would add that driver's delay to every arc.
set ::clock_tree_built 1
set ::writing_views 1
source $::env(CHECKS_TCL)
read_checked_sdc $::env(SDC_FUNC)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

write_timing_model -library_name ${level}_$corner -cell_name $level \
  $::env(BUILD_DIR)/${level}_$corner.lib

# The abstract and the constraints as read go with the slow view.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$level.lef
  write_sdc -no_timestamp $::env(BUILD_DIR)/${level}.sdc
}

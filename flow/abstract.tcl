set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/placed.odb
foreach lib $::env(SS_LIB_FILES) {
  read_liberty $lib
}
set level $::env(LEVEL)

# The view is written from the SDC without a driver on clk, because
# write_timing_model would add that driver's delay to every arc.
set ::writing_views 1
source $::env(CHECKS_TCL)
read_checked_sdc $::env(SDC_FUNC)

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# One corner is loaded, so the view holds the SS arcs alone.
write_timing_model -library_name ${level}_ss -cell_name $level $::env(BUILD_DIR)/${level}_ss.lib
write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$level.lef

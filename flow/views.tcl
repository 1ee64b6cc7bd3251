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

# In a session of one corner the timer ignores the extraction until it is
# written out and read back: the views before route_r6 carried no wire
# parasitics (the top's registers at 221 ps mean arrival at the fast corner
# against 496 ps with the SPEF read, and the slice's slow insertion delay
# at 222 ps).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(BUILD_DIR)/views_$corner.spef
write_spef $spef
read_spef $spef
file delete $spef

write_timing_model -library_name ${level}_$corner -cell_name $level \
  $::env(BUILD_DIR)/${level}_$corner.lib

# The abstract and the constraints as read go with the slow view.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$level.lef

  # The top's own copy leaves M5 out of the obstructions, and the top blocks
  # M5 over the partition with a routing obstruction of its own instead. The
  # global router halves a layer's capacity wherever a macro obstructs the
  # layer below it, which over the partitions left the top half of M6, its
  # only horizontal layer there (trial on route_r1's tree: 13,037 overflows
  # after three rounds, none once the M5 obstruction was the top's).
  if {$level ne "bre_top"} {
    set in [open $::env(BUILD_DIR)/$level.lef]
    set text [read $in]
    close $in
    set obs [string first "  OBS" $text]
    set kept [regsub {    LAYER M5 ;\n(     RECT[^\n]*\n)+} [string range $text $obs end] ""]
    if {$kept eq [string range $text $obs end]} {
      error "views: no M5 obstruction in $level.lef"
    }
    set out [open $::env(BUILD_DIR)/$level.top.lef w]
    puts -nonewline $out "[string range $text 0 [expr {$obs - 1}]]$kept"
    close $out
  }
  write_sdc -no_timestamp $::env(BUILD_DIR)/${level}.sdc
}

set_thread_count $::env(THREADS)
# ROUTE_NAME names the stage whose NAME_placed.odb this session routes into
# NAME.odb: the ECO stages (eco, the default) or the top's hold stage (hold).
set stage_name eco
if {[info exists ::env(ROUTE_NAME)]} {
  set stage_name $::env(ROUTE_NAME)
}
set build $::env(BUILD_DIR)
read_db $build/${stage_name}_placed.odb
set block [ord::get_db_block]
set max_layer $::env(MAX_LAYER)
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer

# UNROUTED CELLS
# In the slice, the router ripped up the kept wire to a base register's SI
# pin and then found no access point for that pin (DRT-1231). The cell goes
# into eco_unrouted.txt and the next session, started by make, routes its
# signal nets afresh. A retry in the same session left 10 violations where
# a new session routed clean.
set unrouted_file $build/${stage_name}_unrouted.txt
if {[file exists $unrouted_file]} {
  set handle [open $unrouted_file]
  set names [split [string trim [read $handle]] \n]
  close $handle
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL" && [[$iterm getMTerm] getName] ne "CLK"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    utl::report "eco route: nets of $name unrouted"
  }
}

# DETAILED ROUTING
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $build/${stage_name}_drc.rpt -droute_end_iter 64 -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  if {[regexp {Pin (\S+)/\S+ does not have access point} $log -> name]} {
    set handle [open $unrouted_file a]
    puts $handle $name
    close $handle
    utl::report "eco route: no access point on $name, to be routed again"
    exit 3
  }
  utl::error ECO 10 "detailed routing failed: $message"
}
check_antennas -report_file $build/${stage_name}_antenna.rpt

write_db $build/$stage_name.odb

set_thread_count $::env(THREADS)
# The partitions repair their routing stage's database, the top that of its
# hold stage's clock step (ECO_INPUT, set by flow/pnr.mk).
set eco_input route.odb
if {[info exists ::env(ECO_INPUT)]} {
  set eco_input $::env(ECO_INPUT)
}
read_db $::env(BUILD_DIR)/$eco_input
source flow/corners.tcl
read_repair_corners
source flow/kept_routing.tcl

set block [ord::get_db_block]
set level $::env(LEVEL)
set max_layer $::env(MAX_LAYER)
set legalize_options {}
if {$level eq "bre_top"} {
  set legalize_options {-max_displacement {2000 400}}
}

# CONSTRAINTS
# As in the route stage: scan_en (and test_mode at the top) are free, and at
# the top the register paths between clk and axil_clk stay out of hold
# repair.
set ::clock_tree_built 1
# As in the routing stage, the reset pins have no hold check here.
source $::env(CHECKS_TCL)
read_checked_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
if {$level eq "bre_top"} {
  unset_case_analysis [get_ports test_mode]
  set_false_path -hold -from [get_clocks axil_clk] -to [get_clocks clk]
  set_false_path -hold -to [get_clocks axil_clk]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
# The HB delay cells stay barred: the hold cells below are placed by name.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# KEPT WIRES AT THE TOP
# At the top, the second full detailed routing took the crowded west
# region's nets on longer paths: the snapshot inputs read +17.5 ps of setup
# on this stage's own extraction before it and -230 ps after, and 70 pins
# went over the slew limit (route_r5). The top therefore keeps every
# unchanged net's wire, and a routing session of its own (eco/eco_route.tcl)
# routes only the new and changed nets. The copies are taken ahead of
# extraction, which rewrites every wire.
set keep_wires [expr {$level eq "bre_top"}]
if {$keep_wires} {
  set kept_routing [save_routing $block]
}

# EXTRACTED PARASITICS
# The estimates of placement and global routing left the routed slice of run
# route_r2 at -11 ps of setup, -3 ps of hold and 15 pins over the slew limit
# at sign-off, so the last repair reads the extracted wires.
# The extracted parasitics are written out and read back for each corner:
# left as extracted they annotated one corner only, and the slow corner's
# setup then read +95 ps in the flow where sign-off read -8.9 ps (route_r2).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(BUILD_DIR)/eco_extracted.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
utl::report "eco: before repair, extracted"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_check_types -max_slew -max_capacitance -violators

# REPAIR
# Electrical and setup repair take the extracted wires. For hold, repair on
# extracted parasitics legalized after every buffer (one a minute on the
# slice, with 783 endpoints to go), so the last hold misses get delay cells
# by hand: each endpoint that misses the margin at the fast corner gets one
# cell a round in front of it, the smallest that covers the miss, where its
# setup slack at the slow corner leaves room for about twice that delay.
# Cells that the repair leaves as they are stay where they are: only new and
# resized cells move in legalization.
# The detailed router routes every net inside its global route guides, so
# the nets whose pins neither change nor move get their guides from the
# route stage back and are routed as before; only new and changed nets take
# new guides (run route_r2 took new guides for all nets, and the second
# routing moved the slice's worst setup and hold by 19 and 11 ps). The
# router cannot keep wires of its own: with the untouched nets' wires kept,
# it crashed in a trial. So all wires go, and the guides are saved and
# cleared, since with guides left the first inserted buffer crashed the
# session in the global router's bookkeeping. The timer keeps the extracted
# parasitics. The top keeps its wires as copies instead (KEPT WIRES AT THE
# TOP) and routes in a session of its own, as the revision-B ECO does.
set saved_guides {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
  }
  if {[llength $guides]} {
    dict set saved_guides [$net getName] [list [net_signature $net] $guides]
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
grt::clear_route_guides
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
remove_fillers
# The margins cover the second routing below, which moved the slice's
# worst setup and hold by 19 and 11 ps (route_r2: +7.3 and +1.4 ps on the
# extracted wires after repair, -11.3 and -9.8 ps once routed again).
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 20 -repair_tns 100

# STALE PARASITICS
# A net that the repairs above changed keeps its extracted parasitics under
# its old name: in a trial, repair_design buffered the 94 um net from a flop
# to a far load, the flop then drove 1.5 fF instead of 24, and the scan-in
# hold path beside it read +10 ps here and -10.4 ps once routed. So the
# changed cells are legalized first, every net takes a placement estimate,
# and the extracted parasitics are read again without the changed nets.
# Each later change is estimated again by the repair commands themselves.
proc lock_unchanged {block before} {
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
  return $changed
}
proc unlock_all {block} {
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
proc changed_nets {block saved_guides} {
  set names {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $saved_guides $name] ||
        [lindex [dict get $saved_guides $name] 0] ne [net_signature $net]} {
      dict set names [string map {\\ {}} $name] 1
    }
  }
  return $names
}
set changed [lock_unchanged $block $before]
detailed_placement {*}$legalize_options
unlock_all $block
set stale [changed_nets $block $saved_guides]
set kept_spef $::env(BUILD_DIR)/eco_kept.spef
set dropped [filter_spef $spef $kept_spef $stale]
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $kept_spef
}
utl::report "eco: $changed cells changed by the repairs, $dropped of [dict size $stale] changed nets left the extracted parasitics"
report_worst_slack -max
report_worst_slack -min

# Both repairs keep 10% from the slew and capacitance limits, since the
# slice's first pass in this form left _30064_/A at 340.7 ps (limit 320).
# The first repair ran while the nets it made had no parasitics (EST-0027),
# so a repeater it put on a long wire went unchecked: route_r3 ended with
# 12 pins over the slew limit in the slice and 37 in the search. A second
# pass reads the changed nets' placement estimates.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 20 -repair_tns 100

# PARTITION OUTPUTS
# A partition's output drives its channel wire through a cell that the top
# cannot size, and the routing after this stage moved such a net's slew
# by a third (release_r1: search_part[3][5]/D from u_slice3 at 389 ps,
# where the other nets of that bus read 260 to 290 ps). A net from a
# partition output whose loads read over 240 ps gets a buffer beside the pin.
if {$level eq "bre_top"} {
  set slow_outputs {}
  foreach out [get_pins -of_objects [get_cells -filter "ref_name =~ bre_*"] -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $out]
    if {![llength $net]} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set worst 0
    foreach load $loads {
      set slew [get_property $load slew_max]
      if {[string is double -strict $slew]} {
        set worst [expr {max($worst, $slew)}]
      }
    }
    if {$worst > 240} {
      lappend slow_outputs [list $out $net $loads]
    }
  }
  estimate_parasitics -placement
  set dbu [$block getDbUnitsPerMicron]
  foreach entry $slow_outputs {
    lassign $entry out net loads
    lassign [[sta::sta_to_db_pin $out] getAvgXY] found x y
    insert_buffer -net [get_full_name $net] -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_R \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name partition_out -net_name partition_out_net
  }
  utl::report "eco: [llength $slow_outputs] partition output nets buffered beside their pins"
}
set changed [lock_unchanged $block $before]
detailed_placement {*}$legalize_options
unlock_all $block
set stale [changed_nets $block $saved_guides]
set dropped [filter_spef $spef $kept_spef $stale]
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $kept_spef
}
utl::report "eco: $changed cells changed after the second repair, $dropped nets left the extracted parasitics"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# SLEW LEFTOVERS
# repair_design left a 71 um two-pin net from a BUFx2 at 382 ps (slice,
# limit 320) without a change, in both passes. Each input pin still over its
# limit gets a BUFx4 half-way from the driver.
source flow/groups.tcl
set split 0
foreach name [slew_violators] {
  set pin [get_pins -quiet $name]
  if {![llength $pin] || [get_property $pin direction] ne "input"} {
    continue
  }
  set net [get_nets -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  lassign [pin_xy $pin] load_x load_y
  lassign [pin_xy $driver] driver_x driver_y
  insert_buffer -net [get_full_name $net] -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_R \
    -location [list [expr {($load_x + $driver_x) / 2}] [expr {($load_y + $driver_y) / 2}]] \
    -buffer_name slew_eco -net_name slew_eco_net
  incr split
}
utl::report "eco: $split nets split for slew"
if {$split} {
  estimate_parasitics -placement
  set stale [changed_nets $block $saved_guides]
  filter_spef $spef $kept_spef $stale
  foreach corner {slow fast} {
    read_spef -corner $corner $kept_spef
  }
  report_check_types -max_slew -max_capacitance -violators
}
file delete $spef $kept_spef

set hold_margin 15
# cell, delay at the fast corner into a small load (ps)
set hold_cells {
  {HB1xp67_ASAP7_75t_R 17}
  {HB2xp67_ASAP7_75t_R 25}
  {HB3xp67_ASAP7_75t_R 33}
  {HB4xp67_ASAP7_75t_R 41}
}
# Path ends are read out before any other query, since the timer frees
# them on the next one (a query inside the loop crashed the session). They
# come from the fast corner, and -slack_max is in ps: given in seconds, it
# found one endpoint under 15 ps on the slice where a trial then found 105.
proc hold_misses {margin} {
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -sort_by_slack \
                      -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $margin] {
    lappend misses [list [$path_end pin] [expr {[$path_end slack] * 1e12}]]
  }
  return $misses
}
set inserted 0
set skipped {}
for {set round 0} {$round < 4} {incr round} {
  set misses [hold_misses $hold_margin]
  utl::report "eco: round $round, [llength $misses] endpoints under $hold_margin ps of hold"
  if {![llength $misses]} {
    break
  }
  set added 0
  foreach miss $misses {
    lassign $miss pin slack
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      dict set skipped $name "a port"
      continue
    }
    set need [expr {$hold_margin - $slack}]
    set choice [lindex $hold_cells end]
    foreach entry $hold_cells {
      if {[lindex $entry 1] >= $need} {
        set choice $entry
        break
      }
    }
    lassign $choice cell delay
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup < 2 * $delay + 10} {
      dict set skipped $name "setup slack $setup ps"
      continue
    }
    insert_buffer -buffer_cell $cell -load_pins $pin -location [pin_xy $pin] \
      -buffer_name hold_eco -net_name hold_eco_net
    incr added
  }
  incr inserted $added
  if {!$added} {
    break
  }
}
utl::report "eco: $inserted hold cells, [dict size $skipped] endpoints left"
dict for {name reason} $skipped {
  utl::report "eco: left $name ($reason)"
}

set changed [lock_unchanged $block $before]
utl::report "eco: $changed new or changed cells"
detailed_placement {*}$legalize_options
unlock_all $block
check_placement -verbose
utl::report "eco: after repair, extracted wires and new cells unwired"
report_worst_slack -max
report_worst_slack -min

# ROUTING AGAIN
# The global router runs in full on the repaired placement (an incremental
# global route on a routed partition had not ended after 30 minutes in a
# trial); the unchanged nets then get their saved guides back At the top
# they get their wires back as well, and the database goes to its own
# routing session.
filler_placement {DECAP*_ASAP7_75t_R FILLER*_ASAP7_75t_R DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_SL FILLER*_ASAP7_75t_SL}
check_placement -verbose
global_connect
set_global_routing_layer_adjustment M2-$max_layer 0.3
if {$level eq "bre_top"} {
  set_global_routing_layer_adjustment M6-M7 0.1
}
global_route -congestion_iterations 50 \
  -congestion_report_file $::env(BUILD_DIR)/eco_congestion.rpt
if {$keep_wires} {
  set rerouted [restore_routing $block $kept_routing]
  utl::report "eco: [llength $rerouted] new or changed nets left to route, every other net keeps its wire"
  write_db $::env(BUILD_DIR)/eco_placed.odb
} else {
  set restored 0
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[dict exists $saved_guides $name] &&
        [lindex [dict get $saved_guides $name] 0] eq [net_signature $net]} {
      $net clearGuides
      foreach guide [lindex [dict get $saved_guides $name] 1] {
        odb::dbGuide_create $net {*}$guide
      }
      incr restored
    } else {
      incr rerouted
    }
  }
  utl::report "eco: $restored nets take their guides from the route stage, $rerouted new or changed nets take new ones"
  detailed_route \
    -output_drc $::env(BUILD_DIR)/eco_drc.rpt \
    -droute_end_iter 64 \
    -verbose 1
  check_antennas -report_file $::env(BUILD_DIR)/eco_antenna.rpt

  write_db $::env(BUILD_DIR)/eco.odb
}

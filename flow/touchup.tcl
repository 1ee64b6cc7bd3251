set_thread_count $::env(THREADS)
# Every level touches up its ECO stage's database, the top's revision B its
# start database (TOUCHUP_INPUT, set by the stage's recipe). The top's hold stage
# comes after the touchup, which sizes drivers under the function mode only.
set touchup_input eco.odb
if {[info exists ::env(TOUCHUP_INPUT)]} {
  set touchup_input $::env(TOUCHUP_INPUT)
}
read_db $::env(BUILD_DIR)/$touchup_input
source flow/corners.tcl
read_repair_corners
source flow/kept_routing.tcl
source flow/groups.tcl

set block [ord::get_db_block]
set build $::env(BUILD_DIR)
set level $::env(LEVEL)
set max_layer $::env(MAX_LAYER)

# CONSTRAINTS
# The same session settings as the ECO stage.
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
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set_dont_use $dont_use

# SAVED ROUTING
set saved [save_routing $block]
utl::report "touchup: [dict size $saved] signal nets saved"

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $build/touchup_extracted.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

proc touchup_reports {title} {
  utl::report "touchup: $title"
  report_worst_slack -max
  report_worst_slack -min
  report_tns -max
  report_tns -min
  report_check_types -max_slew -max_capacitance -violators
}
touchup_reports "before, extracted"

# SIZE FAMILIES
# A master's larger sizes keep its function and threshold voltage, so the
# SLVT share is unchanged.
proc size_name {name} {
  if {[regexp {^([A-Z][A-Za-z0-9]*?)x([0-9p]+)(f?)_(ASAP7_75t_[A-Z]+)$} $name -> family drive fast suffix]} {
    return [list $family$suffix [expr {[string map {p .} [regsub {^p} $drive 0p]]}] $fast]
  }
  return {}
}
proc dont_use_master {name} {
  foreach pattern $::dont_use {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
set families {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    set size [size_name $name]
    if {[llength $size] && ![dont_use_master $name]} {
      dict lappend families [lindex $size 0] [list [lindex $size 1] $name]
    }
  }
}
proc larger_masters {name} {
  set size [size_name $name]
  if {![llength $size] || ![dict exists $::families [lindex $size 0]]} {
    return {}
  }
  set larger {}
  foreach entry [lsort -real -index 0 [dict get $::families [lindex $size 0]]] {
    if {[lindex $entry 0] > [lindex $size 1]} {
      lappend larger [lindex $entry 1]
    }
  }
  return $larger
}

# FROZEN PLACEMENT
# Revision B keeps the base's placement (TOUCHUP_FROZEN=1, set by
# eco/revb.mk): a cell is sized only where its next size fits in its place,
# up to the next cell of its row (fillers aside), so legalization moves only
# new cells. A slew pin whose driver cannot be sized gets a buffer instead.
# Route_r8's revision-B top moved 3 sized cells of the base otherwise.
set frozen [expr {[info exists ::env(TOUCHUP_FROZEN)] && $::env(TOUCHUP_FROZEN) eq "1"}]
set row_cells {}
set rows {}
set macro_boxes {}
if {$frozen} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box xMin] [$box xMax]]
  }
  foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {$type ne "CORE_SPACER"} {
      dict lappend row_cells [$box yMin] [$inst getName]
    }
  }
  utl::report "touchup: frozen placement, [llength $rows] rows, [llength $macro_boxes] blocks"
}
proc fits_in_place {inst master_name} {
  set master [[ord::get_db] findMaster $master_name]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [expr {$x0 + [$master getWidth]}]
  set y1 [$box yMax]
  set in_row 0
  foreach row $::rows {
    lassign $row row_y row_x0 row_x1
    if {$row_y == $y0 && $row_x0 <= $x0 && $x1 <= $row_x1} {
      set in_row 1
      break
    }
  }
  if {!$in_row} {
    return 0
  }
  foreach macro $::macro_boxes {
    lassign $macro mx0 my0 mx1 my1
    if {$mx0 < $x1 && $mx1 > $x0 && $my0 < $y1 && $my1 > $y0} {
      return 0
    }
  }
  set name [$inst getName]
  foreach other [dict get $::row_cells $y0] {
    if {$other eq $name} {
      continue
    }
    set other_box [[$::block findInst $other] getBBox]
    if {[$other_box xMin] < $x1 && [$other_box xMax] > $x0} {
      return 0
    }
  }
  return 1
}

# A cell may be sized only off the clock network: registers, clock gates and
# any cell with a pin on a clock net stay as they are, so the clock tree and
# its loads are untouched. The timer's is_clock property reads 0 on the
# tree's buffers, and a trial on views_r9's views sized three of them for
# setup, so the nets' signal type decides.
proc on_clock_net {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return [get_property $pin is_clock]
  }
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [$net getSigType] eq "CLOCK"}]
}
proc sizable {cell} {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isSequential] || [$inst isDoNotTouch]} {
    return 0
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[on_clock_net $pin]} {
      return 0
    }
  }
  set larger [larger_masters [get_property $cell ref_name]]
  if {$::frozen && [llength $larger] && ![fits_in_place $inst [lindex $larger 0]]} {
    return 0
  }
  return [llength $larger]
}

proc worst_setup {} {
  set worst 1e9
  foreach path_end [find_timing_paths -path_delay max -scenes slow -sort_by_slack -group_path_count 1] {
    set worst [expr {min($worst, [$path_end slack] * 1e12)}]
  }
  return $worst
}

set before [placement_snapshot $block]
set resized {}
set change_count 0
proc size_up {cell} {
  incr ::change_count
  set name [get_full_name $cell]
  if {![dict exists $::resized $name]} {
    dict set ::resized $name [get_property $cell ref_name]
  }
  replace_cell $cell [lindex [larger_masters [get_property $cell ref_name]] 0]
}

# SLEW
# Each input pin within 5% of the 320 ps limit gets its driver sized up one
# step a round. A pin over the limit itself whose driver cannot be sized
# further gets one BUFx4 half-way from it, with the driver back at its first
# size. Pins inside the margin only are not buffered, to keep the change
# small.
set slew_limit 320
# A driver that is sized up keeps its net's wire and so its extracted
# parasitics; only nets whose pins changed take placement estimates once a
# buffer is in. With every net of a sized cell on estimates, route_r7's
# touchup read the zoom bus to slices 2 and 3 (320 um from one inverter in
# the channel) inside the limit after two size-ups, and sign-off read
# 588 ps at the delay cell it drives.
proc net_connections {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins PORT/[$bterm getName]
  }
  return [lsort $pins]
}
# SETUP
# Each slow-corner endpoint within 10 ps of missing (5 ps in the second
# pass) gets the one size-up on its data path that gains it the most, at
# most one a round. A size-up that costs the design's worst slack is not
# taken.
set setup_margin 10
proc setup_misses {margin} {
  set misses {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -sort_by_slack \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max $margin] {
    lappend misses [list [$path_end pin] [[$path_end path] pins]]
  }
  return $misses
}
# A size-up loads its input nets more, and their wires are routed again,
# which can come out longer. In a trial on release_r4's slice, a slew
# buffer sized up for setup in the second pass shared its input net with a
# load that read under 304 ps before and after the size-up (place4337/A,
# behind a scan flop that is not sized); routed again, it read 326.5 ps.
# A size-up is not taken where a load of its input nets stands within 10%
# of the slew limit or over it.
proc input_load_slews {cell} {
  set slews {}
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [get_property $load slew_max]
      if {[string is double -strict $slew]} {
        dict set slews [get_full_name $load] $slew
      }
    }
  }
  return $slews
}
proc input_slews_kept {before after} {
  foreach slews [list $before $after] {
    dict for {load slew} $slews {
      if {$slew > 0.9 * $::slew_limit} {
        return 0
      }
    }
  }
  return 1
}

# SECOND PASS
# Setup is judged in the first pass on the extraction, with placement
# estimates on the nets that a slew buffer made. Those read 22 ps short in
# release_r4's slice, where a buffer on a scan flop's output (a cell that
# is not sized) left the path from g_lane[0].u_lane.product_im[6] 1.1 ps
# short at sign-off after routing, with +21.2 ps read before it. When the
# routed extraction shows a setup miss or a pin over the slew limit, a
# second pass runs the slew and setup rounds again on it, with a setup
# margin of 5 ps, and routes again the nets of the cells that it changed;
# in a trial on that slice it took the miss to +12.2 ps. Only the
# partitions take it: at the top a session with both corners misreads the
# divided clock's paths (-131.8 ps at u_axil_regs.bvalid_q/SI in
# release_r3's revision B, which sign-off reads as met), and the hold stage
# there reads one corner at a time.
set setup_sized 0
set total_buffers 0
for {set pass 1} {$pass <= 2} {incr pass} {
  set changes_before [expr {$change_count + $total_buffers}]
  set connections {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set connections [$net getName] [net_connections $net]
    }
  }
  set_max_transition [expr {0.95 * $slew_limit}] [current_design]
  set slew_buffers 0
  set slew_left {}
  for {set round 0} {$round < 6} {incr round} {
    set drivers {}
    set count 0
    foreach name [slew_violators] {
      set pin [get_pins -quiet $name]
      if {![llength $pin] || [get_property $pin direction] ne "input" || [dict exists $slew_left $name]} {
        continue
      }
      incr count
      set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
      if {[llength $driver] != 1} {
        dict set slew_left $name "no single driver"
        continue
      }
      dict lappend drivers [get_full_name [get_cells -of_objects $driver]] $pin
    }
    utl::report "touchup: slew round $round, $count input pins over [expr {0.95 * $slew_limit}] ps"
    set changed 0
    # Buffers go in ahead of the round's size-ups: once a round has re-read
    # estimates, a size-up leaves its nets' parasitics stale, and the next
    # buffer insertion then stops on EST-0104 (route_r8's first touchup).
    set to_size {}
    set to_revert {}
    dict for {cell_name loads} $drivers {
      set cell [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]
      if {[sizable $cell]} {
        lappend to_size $cell
        continue
      }
      foreach pin $loads {
        set net [get_nets -of_objects $pin]
        set driver [get_pins -of_objects $net -filter "direction == output"]
        if {[on_clock_net $driver]} {
          dict set slew_left [get_full_name $pin] "on the clock network"
          continue
        }
        if {[get_property $pin slew_max] <= $slew_limit} {
          dict set slew_left [get_full_name $pin] "inside the margin, driver not sizable"
          continue
        }
        if {[dict exists $resized $cell_name]} {
          dict set to_revert $cell_name $cell
        }
        lassign [pin_xy $pin] load_x load_y
        lassign [pin_xy $driver] driver_x driver_y
        insert_buffer -net [get_full_name $net] -load_pins $pin -buffer_cell BUFx4_ASAP7_75t_R \
          -location [list [expr {($load_x + $driver_x) / 2}] [expr {($load_y + $driver_y) / 2}]] \
          -buffer_name touchup_slew -net_name touchup_slew_net
        dict set slew_left [get_full_name $pin] "buffered"
        incr slew_buffers
        incr total_buffers
        incr changed
      }
    }
    dict for {cell_name cell} $to_revert {
      replace_cell $cell [dict get $resized $cell_name]
      dict unset resized $cell_name
    }
    foreach cell $to_size {
      size_up $cell
      incr changed
    }
    if {!$changed} {
      break
    }
    if {$slew_buffers} {
      # New nets have no extracted parasitics: every net takes an estimate and
      # the extraction is read again without the nets whose pins changed.
      estimate_parasitics -placement
      set stale {}
      foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $connections $name] || [dict get $connections $name] ne [net_connections $net])} {
          dict set stale [string map {\\ {}} $name] 1
        }
      }
      filter_spef $spef $build/touchup_kept.spef $stale
      foreach corner {slow fast} {
        read_spef -corner $corner $build/touchup_kept.spef
      }
    }
  }
  set_max_transition $slew_limit [current_design]
  dict for {name reason} $slew_left {
    utl::report "touchup: slew at $name ($reason)"
  }

  # SETUP (procedures above the passes)
  set setup_left {}
  for {set round 0} {$round < 4} {incr round} {
    set misses [setup_misses $setup_margin]
    utl::report "touchup: setup round $round, [llength $misses] endpoints under $setup_margin ps"
    set changed 0
    foreach miss $misses {
      lassign $miss endpoint pins
      set endpoint_name [get_full_name $endpoint]
      set slack [get_property $endpoint slack_max]
      if {$slack >= $setup_margin} {
        continue
      }
      set worst [worst_setup]
      set candidates {}
      foreach pin $pins {
        if {[get_property $pin is_port] || [get_property $pin direction] ne "output" || [on_clock_net $pin]} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        if {[sizable $cell]} {
          lappend candidates $cell
        }
      }
      set best {}
      set best_slack $slack
      foreach cell $candidates {
        set master [get_property $cell ref_name]
        set slews_before [input_load_slews $cell]
        replace_cell $cell [lindex [larger_masters $master] 0]
        set trial [get_property $endpoint slack_max]
        if {$trial > $best_slack + 0.5 && [worst_setup] >= min($worst, $trial) &&
            [input_slews_kept $slews_before [input_load_slews $cell]]} {
          set best $cell
          set best_slack $trial
        }
        replace_cell $cell $master
      }
      if {![llength $best]} {
        dict set setup_left $endpoint_name [format "%.1f ps" $slack]
        continue
      }
      set master [get_property $best ref_name]
      size_up $best
      utl::report [format "touchup: %s %.1f to %.1f ps, %s %s to %s" $endpoint_name $slack $best_slack \
                     [get_full_name $best] $master [get_property $best ref_name]]
      dict unset setup_left $endpoint_name
      incr changed
      incr setup_sized
    }
    if {!$changed} {
      break
    }
  }
  dict for {name reason} $setup_left {
    utl::report "touchup: setup at $name left at $reason"
  }
  if {$pass == 2 && $change_count + $total_buffers == $changes_before} {
    utl::report "touchup: second pass changed nothing"
    break
  }
  touchup_reports "after sizing, extracted wires on unchanged nets"
  file delete $spef $build/touchup_kept.spef

  # LEGALIZATION
  # Only the changed cells move. Taps and endcaps stay locked with the rest.
  remove_fillers
  legalize_changed $block $before
  set moved 0
  set physical_moved 0
  foreach name [changed_cells $block $before] {
    if {![dict exists $before $name]} {
      continue
    }
    if {[[[$block findInst $name] getMaster] getType] ne "CORE"} {
      incr physical_moved
    } elseif {[lindex [dict get $before $name] 1] ne [[$block findInst $name] getLocation]} {
      incr moved
    }
  }
  if {$physical_moved} {
    utl::error FLW 40 "$physical_moved taps or endcaps moved"
  }
  if {$frozen && $moved} {
    utl::error FLW 56 "$moved cells of the frozen placement moved by legalization"
  }
  filler_placement {DECAP*_ASAP7_75t_R FILLER*_ASAP7_75t_R DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_SL FILLER*_ASAP7_75t_SL}
  check_placement -verbose
  utl::report "touchup: [dict size $resized] cells sized, $slew_buffers buffers added, $moved cells moved by legalization"

  # ROUTING
  # A full global route gives the changed nets their guides. Every other net
  # takes back its own wire and guides, so only the changed nets are routed.
  clear_routing $block
  global_connect
  set_global_routing_layer_adjustment M2-$max_layer 0.3
  if {$level eq "bre_top"} {
    set_global_routing_layer_adjustment M6-M7 0.1
  }
  global_route -congestion_iterations 50 -congestion_report_file $build/touchup_congestion.rpt
  set rerouted [restore_routing $block $saved]
  utl::report "touchup: [llength $rerouted] nets to route: [join $rerouted { }]"
  # A clean build's search stopped here on DRT-1231 (a kept wire to a base
  # register's SE pin ripped up, then no access point for the pin), as the
  # ECO stage's routing had in the slice. The placed database is kept, the
  # session names the cell and ends with code 3, and eco/eco_route.tcl, run
  # by make, routes it again in a new session with that cell's nets unrouted.
  write_db $build/touchup_placed.odb
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $build/touchup_drc.rpt -droute_end_iter 64 -verbose 1} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    if {[regexp {Pin (\S+)/\S+ does not have access point} $log -> name]} {
      set handle [open $build/touchup_unrouted.txt a]
      puts $handle $name
      close $handle
      utl::report "touchup: no access point on $name, to be routed again"
      exit 3
    }
    utl::error FLW 57 "touchup: detailed routing failed: $message"
  }
  check_antennas -report_file $build/touchup_antenna.rpt

  write_db $build/touchup.odb

  # The database is written ahead of extraction, which rewrites the wires.
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  touchup_reports "after routing, extracted"
  if {$pass == 2 || $level eq "bre_top"} {
    break
  }
  set misses [slew_violators]
  if {[worst_setup] >= 0 && ![llength $misses]} {
    break
  }
  utl::report [format "touchup: setup %.1f ps and %d pins over the slew limit on the routed extraction, second pass" \
                 [worst_setup] [llength $misses]]
  set setup_margin 5
  set saved [save_routing $block]
  set before [placement_snapshot $block]
}
report_checks -path_delay max -scenes slow -group_path_count 5 -format end
file delete $spef

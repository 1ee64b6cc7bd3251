set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/placed.odb
source flow/corners.tcl
source flow/groups.tcl
read_repair_corners

set block [ord::get_db_block]
set level $::env(LEVEL)

# The top's west region is full of the snapshot input, so clock and repair
# buffers there may need to move further than the legalizer's default.
set legalize_options {}
if {$level eq "bre_top"} {
  set legalize_options {-max_displacement {2000 400}}
}

# The beat banks' and relays' regions hold their cells beside the slices'
# pins through global placement, and no other cell is placed in them. In
# the west region they take x = 17 to 26 um, where route_r6's placement used
# 34% of the rows after the tree, while the rest of the region, with the
# snapshot input, stood at 80 to 83%: the routing stage's legalization then
# moved cells up to 168.5 um, into the first channel (+14% wire length).
# Once placed, the groups are dropped, so that clock, repair and hold cells
# can take the room that the regions left.
if {$level eq "bre_top"} {
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
}

# CONSTRAINTS
source $::env(CHECKS_TCL)
read_checked_sdc $::env(SDC_FUNC)

# The platform estimates clock wires at 51 ohm/um, while the tree runs on M4
# and M5 at about 19.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# CLOCK TREE
# LVT buffers give the tree the same threshold as the flops. In a partition,
# the SRAMs otherwise got a tree of their own, which clocked them 120 ps after
# the registers that write them at the fast corner. Without insertion delays
# they are clustered with the registers beside their clock pins. The top
# keeps them, because it balances against the partitions' insertion delay.
set tree_options {}
if {$level ne "bre_top"} {
  lappend tree_options -no_insertion_delay
}

# TOP CLOCK TRUNK
# On the strip the tree builder's own topology gave the top's registers
# 720 um of average sink wire and 1.6 ns of latency. The top instead gets a
# trunk of one buffer per region or channel at mid-height, and the tree
# builder only builds each region's branch. A partition's clock pin hangs on
# the trunk beside it. Each branch starts behind two delay buffers,
# so that the top's registers are clocked about when the partitions'
# registers are, which the views put 66 to 214 ps behind their clock pins.
if {$level eq "bre_top"} {
  set db [ord::get_db]
  set core [$block getCoreArea]
  set mid_y [expr {([$core yMin] + [$core yMax]) / 2}]

  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions [list $inst [[$inst getBBox] xMin]]
    }
  }
  set partitions [lmap entry [lsort -integer -index 1 $partitions] {lindex $entry 0}]
  set spans {}
  set x0 [$core xMin]
  foreach partition $partitions {
    lappend spans [list $x0 [[$partition getBBox] xMin]]
    set x0 [[$partition getBBox] xMax]
  }
  lappend spans [list $x0 [$core xMax]]

  proc region_of {spans x} {
    set best 0
    set best_distance 1e18
    foreach span $spans index [lsearch -all $spans *] {
      lassign $span x0 x1
      set distance [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    return $best
  }

  set root [[$block findBTerm clk] getNet]
  foreach span $spans index [lsearch -all $spans *] {
    set sinks($index) {}
  }
  set partition_pins {}
  foreach iterm [$root getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend partition_pins $iterm
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend sinks([region_of $spans $x]) $iterm
    }
  }

  set trunk_master [$db findMaster BUFx12f_ASAP7_75t_L]
  set delay_master [$db findMaster BUFx4_ASAP7_75t_L]
  proc add_buffer {block master name x y input} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
  }

  # The trunk starts from a root buffer in the channel nearest the middle of
  # the strip and runs west and east from there, one buffer per region or
  # channel. As a single chain from the west it clocked the east region about
  # 470 ps after the west one (route_r1's tree). Each tap then gets pad
  # buffers until it is clocked with the latest tap at the slow corner: a
  # hop over a partition is mostly wire (85 ps at the fast corner in a
  # trial), so pads counted by hops came out far short.
  # The sinks leave the root net first, so it carries only the trunk while
  # the taps are measured.
  foreach iterm $partition_pins {
    $iterm disconnect
  }
  foreach index [array names sinks] {
    foreach iterm $sinks($index) {
      $iterm disconnect
    }
  }
  set middle [expr {([$core xMin] + [$core xMax]) / 2}]
  set span_count [llength $spans]
  set centre_x [$core xMin]
  for {set index 0} {$index < $span_count} {incr index} {
    set x [expr {([lindex $spans $index 0] + [lindex $spans $index 1]) / 2}]
    if {abs($x - $middle) < abs($centre_x - $middle)} {
      set centre_x $x
    }
  }
  set root_net [add_buffer $block $trunk_master clk_root $centre_x [expr {$mid_y - 6480}] $root]
  set west {}
  set east {}
  for {set index 0} {$index < $span_count} {incr index} {
    set x [expr {([lindex $spans $index 0] + [lindex $spans $index 1]) / 2}]
    if {$x <= $centre_x} {
      set west [linsert $west 0 $index]
    } else {
      lappend east $index
    }
  }
  foreach side [list $west $east] {
    set previous $root_net
    set hops 0
    foreach index $side {
      incr hops
      set x [expr {([lindex $spans $index 0] + [lindex $spans $index 1]) / 2}]
      set trunk($index) [add_buffer $block $trunk_master clk_trunk_$index $x $mid_y $previous]
      set previous $trunk($index)
      set hop($index) $hops
      set tap($index) $trunk($index)
      set tap_driver($index) clk_trunk_$index
      set pads($index) 0
    }
  }
  set pad_master [$db findMaster BUFx4_ASAP7_75t_L]
  set_propagated_clock [all_clocks]

  # A tap's arrival at one corner, from the timer's paths at the pin.
  proc corner_arrival {pin corner} {
    get_property $pin arrival_max_rise
    set vertex [lindex [$pin vertices] 0]
    set found ""
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) } [$path tag] -> name] && $name eq $corner} {
        set found [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
    if {$found eq ""} {
      error "cts: no $corner arrival at [get_full_name $pin]"
    }
    return $found
  }

  # A far tap's delay is mostly wire over the partitions, which keeps its
  # delay at the fast corner while buffers speed up. Pads of buffers alone,
  # balanced at the slow corner, left the west region's registers 148 ps
  # after the reference register at the fast corner (route_r5). So each tap
  # is balanced at both corners against the latest tap, with two kinds of
  # pad: a buffer beside the last one, or a buffer at the other end of the
  # channel, which brings about 110 um of wire. Each round takes the kind
  # that leaves the smaller of the two corners' gaps.
  set added_delay {cell {26 15} wire {60 45}}
  for {set round 0} {$round < 24} {incr round} {
    estimate_parasitics -placement
    for {set index 0} {$index < $span_count} {incr index} {
      set pin [get_pins $tap_driver($index)/Y]
      set arrival($index) [list [corner_arrival $pin slow] [corner_arrival $pin fast]]
    }
    if {$round == 0} {
      set latest_index 0
      for {set index 0} {$index < $span_count} {incr index} {
        if {[lindex $arrival($index) 0] > [lindex $arrival($latest_index) 0]} {
          set latest_index $index
        }
      }
      set latest $arrival($latest_index)
    }
    set added 0
    for {set index 0} {$index < $span_count} {incr index} {
      set gap_slow [expr {[lindex $latest 0] - [lindex $arrival($index) 0]}]
      set gap_fast [expr {[lindex $latest 1] - [lindex $arrival($index) 1]}]
      if {[info exists last_pad($index)]} {
        lassign $last_pad($index) kind before
        dict set added_delay $kind [list [expr {[lindex $arrival($index) 0] - [lindex $before 0]}] \
                                         [expr {[lindex $arrival($index) 1] - [lindex $before 1]}]]
        unset last_pad($index)
      }
      set best none
      set best_error [expr {max(abs($gap_slow), abs($gap_fast))}]
      foreach kind {cell wire} {
        lassign [dict get $added_delay $kind] add_slow add_fast
        set error [expr {max(abs($gap_slow - $add_slow), abs($gap_fast - $add_fast))}]
        if {$error < $best_error - 3} {
          set best $kind
          set best_error $error
        }
      }
      if {$best eq "none"} {
        continue
      }
      set x [expr {([lindex $spans $index 0] + [lindex $spans $index 1]) / 2}]
      if {![info exists pad_y($index)]} {
        set pad_y($index) [expr {$mid_y - 8640}]
      }
      if {$best eq "wire"} {
        set pad_y($index) [expr {$pad_y($index) < $mid_y ? [$core yMax] - 8640 : [$core yMin] + 6480}]
      } else {
        set pad_y($index) [expr {$pad_y($index) + ($pad_y($index) > $mid_y ? -2160 : 2160)}]
      }
      set name clk_pad_${index}_$pads($index)
      set tap($index) [add_buffer $block $pad_master $name $x $pad_y($index) $tap($index)]
      set tap_driver($index) $name
      set last_pad($index) [list $best $arrival($index)]
      incr pads($index)
      incr added
    }
    if {!$added} {
      break
    }
  }
  for {set index 0} {$index < $span_count} {incr index} {
    puts [format "cts: tap %d, %d trunk hops and %d pads, %.1f ps slow, %.1f ps fast" $index $hop($index) $pads($index) {*}$arrival($index)]
  }

  set branch_nets {}
  for {set index 0} {$index < $span_count} {incr index} {
    set x [expr {([lindex $spans $index 0] + [lindex $spans $index 1]) / 2}]
    set branch [add_buffer $block $delay_master clk_delay_${index}_0 $x [expr {$mid_y + 2160}] $tap($index)]
    set branch [add_buffer $block $delay_master clk_delay_${index}_1 $x [expr {$mid_y + 4320}] $branch]
    foreach iterm $sinks($index) {
      $iterm disconnect
      $iterm connect $branch
    }
    lappend branch_nets [$branch getName]
    puts "cts: region $index, [llength $sinks($index)] sinks on [$branch getName]"
  }
  foreach iterm $partition_pins {
    lassign [$iterm getAvgXY] found x y
    set index [region_of $spans $x]
    $iterm disconnect
    $iterm connect $tap($index)
    puts "cts: [[$iterm getInst] getName] clock on [$tap($index) getName]"
  }

  # Gated branches get a tree only where they are listed. Their nets are
  # renamed first, because the tree builder does not find escaped names.
  set gate_index 0
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm GCLK] getNet]
      if {[regexp {[\\\[\]/]} [$net getName]]} {
        $net rename clk_gated_$gate_index
        incr gate_index
      }
      lappend branch_nets [$net getName]
    }
  }
  lappend tree_options -clk_nets $branch_nets
}

# Sink clusters of at most 16 within 30 um: at 24 and 40 um a leaf buffer in
# the search drove 17 sinks over 43 um with 79 ps of clock slew at TT (the
# limit is 60; route_r1).
# The tree builder runs on one thread, which with address randomization off
# (flow/pnr.mk) builds the same tree every run: on four threads, two runs of
# one slice from the same placement differed in their sink clusters.
set_thread_count 1
clock_tree_synthesis {*}$tree_options \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 16 \
  -sink_clustering_max_diameter 30 \
  -apply_ndr none \
  -dont_use_dummy_load
set_thread_count $::env(THREADS)

# At the top, the tree builder drops some buffers over the partitions, where
# there are no rows, and the legalizer gave up on eight of them (DPL-0036).
# Each goes to the nearer edge of its partition first.
if {$level eq "bre_top"} {
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach box $blocks {
      if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
        set width [[$inst getMaster] getWidth]
        if {$x - [$box xMin] < [$box xMax] - $x} {
          set x [expr {[$box xMin] - $width - 1000}]
        } else {
          set x [expr {[$box xMax] + 1000}]
        }
        $inst setLocation $x $y
        incr moved
        break
      }
    }
  }
  puts "cts: $moved clock buffers moved off the partitions"
}

# CLOCK LEAF BALANCE
# The tree builder balances gated against free branches only coarsely: in
# route_r1 the slice's registers behind clock gates were clocked at 290 to
# 400 ps at the slow corner and the free ones at 175 to 270, so the port
# registers spread 139 ps from their mean (the limit is 47). Each group of
# sinks clocked early gets a local buffer beside it, and then one buffer
# ahead of that a round, until it reaches the third quartile of all sinks'
# arrivals. SRAMs count as sinks; partitions' clock pins at the top are
# left alone, since their registers sit behind their own trees.
proc clock_sink_groups {} {
  set groups [dict create]
  foreach pin [concat [get_pins -quiet -hierarchical */CLK] [get_pins -quiet -hierarchical */clk]] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]] ||
        [string match bre_* [get_property $cell ref_name]]} {
      continue
    }
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
  }
  return $groups
}

# A pin without a clock arrival (none was seen in a trial, but an SRAM
# buffer's insertion once left one empty) does not count.
proc mean_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : 1e9}]
}

# Registers on port paths must sit near the mean clock arrival of all
# registers (the sign-off limit is 5% of the period). Lifted to the third
# quartile with the rest, the search's port registers came 45 ps over the
# mean, and those behind the result clock gate, fed from a leaf of the tree,
# 72 ps over (route_r4). They form groups of their own and are lifted to the
# mean only, and a clock gate whose port registers come late takes its clock
# one level further up the tree. The registers come from port_register_pins
# (flow/groups.tcl).

proc register_mean {groups} {
  set pins {}
  dict for {net group} $groups {
    foreach pin $group {
      if {![string match */clk [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
  }
  return [mean_arrival $pins]
}

# The clock gate above a register, if the path up to it has only buffers.
proc clock_gate_above {iterm} {
  for {set depth 0} {$depth < 12} {incr depth} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
  return ""
}

proc retap_late_gates {port_pins tolerance} {
  set mean [register_mean [clock_sink_groups]]
  set late {}
  dict for {name pin} $port_pins {
    if {[get_property $pin arrival_max_rise] > $mean + $tolerance} {
      set gate [clock_gate_above [sta::sta_to_db_pin $pin]]
      if {$gate ne ""} {
        dict set late [$gate getName] $gate
      }
    }
  }
  set moves {}
  dict for {name gate} $late {
    set driver [[[$gate findITerm CLK] getNet] getFirstOutput]
    if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      lappend moves [list $name [[[$driver getInst] findITerm A] getNet]]
    }
  }
  # The netlist changes only under placement estimates: an edit made while
  # the estimates came from global routes stopped the session (EST-0104).
  grt::clear_route_guides
  estimate_parasitics -placement
  foreach move $moves {
    lassign $move name upper
    set pin [get_pins [string map {\\ {}} $name]/CLK]
    disconnect_pin [get_nets -of_objects $pin] $pin
    connect_pin [get_nets [$upper getName]] $pin
  }
  estimate_parasitics -placement
  utl::report "cts: [dict size $late] clock gates with port registers over [format %.1f [expr {$mean + $tolerance}]] ps, [llength $moves] moved one level up"
  return [llength $moves]
}

# Placement estimates put the search's east leaves 60 ps early against the
# routed tree (route_r4: 97 ps under the extracted arrivals in the east, 38
# in the middle), while global routes put every region within 25 ps of the
# same offset. Port registers are therefore balanced on global routes.
proc routed_clock_estimate {} {
  set_global_routing_layer_adjustment M2-$::env(MAX_LAYER) 0.3
  global_route -congestion_iterations 50 -allow_congestion
  estimate_parasitics -global_routing
}

# One step buffer ahead of a chain's head; returns the new head.
proc add_step_buffer {head step_cell} {
  set head_pin [get_pins $head/A]
  insert_buffer -net [get_full_name [get_nets -of_objects $head_pin]] -load_pins $head_pin \
    -buffer_cell $step_cell -location [pin_xy $head_pin] -buffer_name clk_step -net_name clk_step_net
  return [inserted_buffer $head_pin]
}

proc balance_port_registers {local_cell step_cell max_rounds tolerance port_pins} {
  for {set round 0} {$round < 2} {incr round} {
    routed_clock_estimate
    if {![retap_late_gates $port_pins $tolerance]} {
      break
    }
  }
  set chains {}
  for {set round 0} {$round < $max_rounds} {incr round} {
    routed_clock_estimate
    set mean [register_mean [clock_sink_groups]]
    set times [lmap pin [dict values $port_pins] {get_property $pin arrival_max_rise}]
    set grouped {}
    set steps {}
    foreach chain $chains {
      lassign $chain head pins
      foreach pin $pins {
        dict set grouped [get_full_name $pin] 1
      }
      # A step buffer adds about 20 ps at the slow corner, so a chain far
      # below the mean takes several at once.
      set gap [expr {$mean - $tolerance - [mean_arrival $pins]}]
      lappend steps [expr {$gap > 0 ? max(1, int($gap / 20)) : 0}]
    }
    set new_groups {}
    dict for {net pins} [clock_sink_groups] {
      set ports {}
      foreach pin $pins {
        set name [get_full_name $pin]
        if {[dict exists $port_pins $name] && ![dict exists $grouped $name]} {
          lappend ports $pin
        }
      }
      if {[llength $ports] && [mean_arrival $ports] < $mean - $tolerance} {
        lappend new_groups [list $net [located_loads $ports]]
      }
    }

    grt::clear_route_guides
    estimate_parasitics -placement
    set added 0
    set next {}
    foreach chain $chains step $steps {
      lassign $chain head pins
      for {set count 0} {$count < $step} {incr count} {
        set head [add_step_buffer $head $step_cell]
        incr added
      }
      lappend next [list $head $pins]
    }
    set chains $next
    foreach group $new_groups {
      lassign $group net loads
      lappend chains {*}[buffer_groups $net [split_loads $loads 12 40] $local_cell clk_port]
      incr added
    }
    utl::report [format "cts: port round %d, registers' mean %.1f ps, port registers %.1f to %.1f ps, %d buffers added" \
      $round $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $added]
    if {!$added} {
      break
    }
  }
  estimate_parasitics -placement
}

proc lift_chains {chains step_cell max_rounds target tolerance} {
  for {set round 0} {$round < $max_rounds} {incr round} {
    estimate_parasitics -placement
    set next {}
    set added 0
    foreach chain $chains {
      lassign $chain head pins
      if {[mean_arrival $pins] < $target - $tolerance} {
        set head [add_step_buffer $head $step_cell]
        incr added
      }
      lappend next [list $head $pins]
    }
    set chains $next
    utl::report "cts: round $round, $added step buffers"
    if {!$added} {
      break
    }
  }
}

# Registers in early_pins get local buffers of their own, whose chains are
# returned to be lifted later.
proc balance_clock_leaves {local_cell step_cell max_rounds tolerance {port_pins {}} {early_pins {}}} {
  estimate_parasitics -placement
  set groups [clock_sink_groups]
  set arrivals {}
  dict for {net pins} $groups {
    foreach pin $pins {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  set target [lindex $arrivals [expr {3 * [llength $arrivals] / 4}]]
  utl::report "cts: [llength $arrivals] clock sinks at [format %.1f [lindex $arrivals 0]] to [format %.1f [lindex $arrivals end]] ps, target [format %.1f $target] ps"

  # An SRAM's clock pin (25 fF) always gets a buffer of its own beside it.
  # Left on a shared net of the tree, it made that net's wire 150 ps slow
  # once global routing had taken it round the SRAMs (route_r2 trial). The
  # SRAM gets no step buffers: clocked early, its inputs keep their hold
  # margin (the SRAM needs 50 ps of hold). Pulled up to the registers, the
  # slice's SRAM inputs missed hold by up to 54 ps once extracted.
  set chains {}
  set early_chains {}
  dict for {net pins} $groups {
    set rams {}
    set flops {}
    set ports {}
    set early {}
    foreach pin $pins {
      if {[string match */clk [get_full_name $pin]]} {
        lappend rams $pin
      } elseif {[dict exists $early_pins [get_full_name $pin]]} {
        lappend early $pin
      } elseif {[dict exists $port_pins [get_full_name $pin]]} {
        lappend ports $pin
      } else {
        lappend flops $pin
      }
    }
    foreach ram $rams {
      buffer_groups $net [list [located_loads $ram]] $local_cell clk_local
    }
    if {[llength $flops] && [mean_arrival $flops] < $target - $tolerance} {
      lappend chains {*}[buffer_groups $net [split_loads [located_loads $flops] 12 40] $local_cell clk_local]
    }
    if {[llength $early]} {
      lappend early_chains {*}[buffer_groups $net [split_loads [located_loads $early] 12 40] $local_cell clk_early]
    }
  }
  utl::report "cts: [llength $chains] local clock buffers"
  lift_chains $chains $step_cell $max_rounds $target $tolerance
  if {[dict size $early_pins]} {
    utl::report "cts: [llength $early_chains] local clock buffers for [dict size $early_pins] snapshot input registers"
  }

  estimate_parasitics -placement
  set arrivals {}
  dict for {net pins} [clock_sink_groups] {
    foreach pin $pins {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  utl::report "cts: clock sinks now at [format %.1f [tcl::mathfunc::min {*}$arrivals]] to [format %.1f [tcl::mathfunc::max {*}$arrivals]] ps"
  return $early_chains
}

# TREE REPAIR
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
# Only the search balances its port registers apart. Its output registers
# stand at the east edge, 157 um from the clock pin, and came 72 ps after the
# mean with the rest of the lift (route_r4), 12 ps once balanced apart
# (route_r5). The slice's came within 31 ps with the rest of the lift
# (route_r4) and 62 ps after the mean once balanced apart (route_r5 trial).
set port_pins {}
if {$level eq "bre_search"} {
  set port_pins [port_register_pins]
}
# At the top, the snapshot input's registers are lifted last, to the other
# registers' mean, once the partitions' clock pins have moved. Lifted with
# the rest to the third quartile of the arrivals before the move, they came
# 27 ps after the mean at SS and 22 ps at FF (route_r6), and the move took
# the mean 22 ps earlier. The tree stage's hold repair then took 4,162
# cells. In trials on route_r6's placement it took 3,014 with them lifted
# to about the mean, 4,142 with them 25 ps before it (their paths into the
# beat bus then missed instead), and 3,462 with those beat bus registers
# lifted early too. One delay cell behind each snapshot input's buffer,
# ahead of its split into the skid and head paths, left 3,143 for the
# repair to add on top of its own 514.
set early_pins {}
if {$level eq "bre_top"} {
  foreach path_end [find_timing_paths -from [get_ports {snap_valid snap_last snap_data*}] \
                      -group_path_count 100000 -endpoint_path_count 1] {
    set cell [get_cells -of_objects [$path_end pin]]
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin] && ![string match ICG* [get_property $cell ref_name]]} {
      dict set early_pins [get_full_name $clock_pin] $clock_pin
    }
  }
}
set early_chains [balance_clock_leaves BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L 12 10 $port_pins $early_pins]
if {[dict size $port_pins]} {
  balance_port_registers BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L 8 10 $port_pins
}

# PARTITION CLOCK PINS
# A partition's registers are clocked at its pin plus its view's insertion
# delay, and meet the top's channel flops on every port path. In route_r3 the
# search's came 82 ps ahead of the top's registers (the limit is 47). Each
# partition pin gets pad buffers in front of it until that sum is within
# half a pad of the top's mean register arrival at the slow corner.
proc view_insertion {master} {
  foreach lib $::env(SS_LIB_FILES) {
    if {[file tail $lib] eq "${master}_slow.lib"} {
      set file [open $lib r]
      set text [read $file]
      close $file
      if {[regexp {timing_type\s*:\s*max_clock_tree_path\s*;\s*cell_rise\s*\(\s*\w*\s*\)\s*\{\s*values\s*\(\s*"\s*([-\d.eE]+)} $text -> value]} {
        return $value
      }
    }
  }
  error "cts: no insertion delay for $master in its slow view"
}
# The top's registers, without the snapshot input's until they are lifted.
proc top_register_pins {{with_early 0}} {
  set pins {}
  dict for {net group} [clock_sink_groups] {
    foreach pin $group {
      if {$with_early || ![dict exists $::early_pins [get_full_name $pin]]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}
# With views that carry their wires (route_r6) the partitions' insertion
# delays are 334 ps (slice) and 393 ps (search) at the slow corner, so on the
# taps the search's registers came 138 ps after the top's mean. A late pin
# moves up its chain of pads and trunk buffers one net a round, measured at
# the pin: moved in one step by the arrival at each driver's output, slice 1
# came out 100 ps late, since the wire from a pad to a partition's pin
# (22 fF) took 50 to 90 ps. An early pin takes a pad in front of it.
# Each pin first gets a drive buffer of its own, and the drive buffer's
# input is what moves, so that a move or a pad changes the top's clock nets
# by one buffer's input and not by a partition's clock pin (21 fF). In
# release_r3 the pins moved themselves and the pads went in after the
# moves: the pads took four pins' loads off the chains, the top's mean fell
# 32 ps, and u_slice3, aligned at +5.1 ps before, was left 37 ps late. The
# rounds now go on, moving, padding or taking a pad out again, until every
# pin is within half a pad of the mean.
if {$level eq "bre_top"} {
  set partition_cells [get_cells -filter "ref_name =~ bre_*"]
  foreach cell $partition_cells {
    set pin [get_pins [get_full_name $cell]/clk]
    insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
      -buffer_cell BUFx4_ASAP7_75t_L -location [pin_xy $pin] \
      -buffer_name clk_partition_drive -net_name clk_partition_drive_net
    set drive([get_full_name $cell]) [inserted_buffer $pin]
  }
  set settled 0
  for {set round 0} {$round < 16} {incr round} {
    estimate_parasitics -placement
    set mean [mean_arrival [top_register_pins]]
    set changed 0
    foreach cell $partition_cells {
      set name [get_full_name $cell]
      set pin [get_pins $name/clk]
      set offset [expr {[get_property $pin arrival_max_rise] + [view_insertion [get_property $cell ref_name]] - $mean}]
      set action ""
      if {$offset > 13} {
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        set driver_name [[$driver getInst] getName]
        if {[string match clk_partition_pad* $driver_name]} {
          # The pad nearest the pin comes out again.
          set pad_input [get_nets [[[[$driver getInst] findITerm A] getNet] getName]]
          set pad_output [get_nets -of_objects $pin]
          disconnect_pin $pad_output $pin
          connect_pin $pad_input $pin
          delete_instance [get_cells $driver_name]
          delete_net $pad_output
          set action "pad $driver_name taken out"
        } else {
          set input [get_pins $drive($name)/A]
          set upper [[[sta::sta_to_db_pin $input] getNet] getFirstOutput]
          if {$upper eq "NULL" || ![string match BUF* [[[$upper getInst] getMaster] getName]]} {
            utl::report [format "cts: round %d, %s registers %+.1f ps from the top's mean %.1f ps, no buffer above its drive to move past" \
              $round $name $offset $mean]
            continue
          }
          set net [get_nets [[[[$upper getInst] findITerm A] getNet] getName]]
          disconnect_pin [get_nets -of_objects $input] $input
          connect_pin $net $input
          set action "drive moved up to [get_full_name $net]"
        }
      } elseif {$offset < -13} {
        # A buffer goes in only on consistent estimates: after a move in
        # the same round, insert_buffer stopped the session (EST-0104).
        if {$changed} {
          estimate_parasitics -placement
        }
        insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
          -buffer_cell BUFx4_ASAP7_75t_L -location [pin_xy $pin] \
          -buffer_name clk_partition_pad -net_name clk_partition_pad_net
        set action "pad added"
      }
      if {$action ne ""} {
        incr changed
        utl::report [format "cts: round %d, %s registers %+.1f ps from the top's mean %.1f ps, %s" \
          $round $name $offset $mean $action]
      }
    }
    if {!$changed} {
      set settled 1
      break
    }
  }
  estimate_parasitics -placement
  set mean [mean_arrival [top_register_pins]]
  foreach cell $partition_cells {
    set pin [get_pins [get_full_name $cell]/clk]
    utl::report [format "cts: %s registers %+.1f ps from the top's mean %.1f ps" [get_full_name $cell] \
      [expr {[get_property $pin arrival_max_rise] + [view_insertion [get_property $cell ref_name]] - $mean}] $mean]
  }
  if {!$settled} {
    utl::warn FLW 60 "cts: the partitions' clock pins had not settled after $round rounds"
  }
  set early_target [mean_arrival [top_register_pins]]
  utl::report [format "cts: %d chains of snapshot input registers, lifted to %.1f ps" [llength $early_chains] $early_target]
  lift_chains $early_chains BUFx2_ASAP7_75t_L 12 $early_target 5
  estimate_parasitics -placement
  foreach corner {slow fast} {
    set all [lmap pin [top_register_pins 1] {corner_arrival $pin $corner}]
    set early [lmap pin [dict values $early_pins] {corner_arrival $pin $corner}]
    set mean [expr {[tcl::mathfunc::sum {*}$all] / [llength $all]}]
    utl::report [format "cts: %s, registers' mean %.1f ps, snapshot input registers %+.1f to %+.1f ps from it (mean %+.1f)" \
      $corner $mean [expr {[tcl::mathfunc::min {*}$early] - $mean}] [expr {[tcl::mathfunc::max {*}$early] - $mean}] \
      [expr {[tcl::mathfunc::sum {*}$early] / [llength $early] - $mean}]]
  }
}
detailed_placement {*}$legalize_options

# TIMING REPAIR
# The SDC is read again now that the tree is built, so port budgets count
# from the mean clock arrival. scan_en is left free so that repair also sees
# the shift paths into SI and their hold.
set ::clock_tree_built 1
set ::repair_reset_hold 1
read_checked_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
if {$level eq "bre_top"} {
  unset_case_analysis [get_ports test_mode]
}
# With both corners loaded, the divided AXI4-Lite clock takes the slow
# corner's latency up to its divider at the fast corner too (a trial of this
# tree showed hold misses of up to 243 ps between clk and axil_clk). Hold
# repair here leaves the register paths between the two clocks alone;
# sign-off and scripts/flat_timing.tcl time them one corner at a time. Paths
# from the ports stay in, since route_r3 ended with scan_in to an AXI4-Lite
# register's SI 82 ps short at sign-off; repaired against the mixed latency,
# they only get more delay than they need. These exceptions stay in this
# session and are not in the SDC.
if {$level eq "bre_top"} {
  set_false_path -hold -from [get_clocks axil_clk] -to [get_clocks clk]
  set_false_path -hold -from [all_registers -clock clk] -to [get_clocks axil_clk]
}
estimate_parasitics -placement
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100

# Hold repair may not cost setup. With setup violations allowed, delay cells
# for the SRAM address hold went onto flop outputs that also feed the lanes'
# operand muxes and cost those paths 240 ps.
# The HB delay cells are freed for hold repair alone, where the SRAM inputs
# need about 50 ps more than a flop gives. Left free for the other repairs,
# they served as repeaters (222 HB1xp67 on the top's buses in route_r3, with
# 1.64 ns of slew).
unset_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
set_dont_use {HB*xp67_ASAP7_75t_*}
repair_timing -setup -setup_margin 10 -repair_tns 100
# No mirroring pass here: even with the tree built on one thread, its
# choices differed between runs of one slice from the same placement
# (5,206 to 5,208 cells mirrored, for 0.9% of wire length), and without it
# four runs gave the same database.
detailed_placement {*}$legalize_options
check_placement -verbose

# REPORT
estimate_parasitics -placement
# Setup is worst at the slow corner and hold at the fast one.
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_tns

global_connect
check_supplies
write_db $::env(BUILD_DIR)/cts.odb

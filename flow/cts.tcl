set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/placed.odb
source flow/corners.tcl
read_repair_corners

set block [ord::get_db_block]
set level $::env(LEVEL)

# The top's west region is full of the snapshot input, so clock and repair
# buffers there may need to move further than the legalizer's default.
set legalize_options {}
if {$level eq "bre_top"} {
  set legalize_options {-max_displacement {2000 400}}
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

# The HB delay cells are freed for hold repair at the SRAM inputs, which need
# about 50 ps more than a flop gives.
unset_dont_use {HB*xp67_ASAP7_75t_*}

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
# trunk of one buffer per region or channel, west to east at mid-height, and
# the tree builder only builds each region's branch. A partition's clock pin
# hangs on the trunk beside it. Each branch starts behind two delay buffers,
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

  set previous $root
  set branch_nets {}
  foreach span $spans index [lsearch -all $spans *] {
    set x [expr {([lindex $span 0] + [lindex $span 1]) / 2}]
    set trunk($index) [add_buffer $block $trunk_master clk_trunk_$index $x $mid_y $previous]
    set previous $trunk($index)
    set branch [add_buffer $block $delay_master clk_delay_${index}_0 $x [expr {$mid_y + 2160}] $trunk($index)]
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
    $iterm connect $trunk($index)
    puts "cts: [[$iterm getInst] getName] clock on [$trunk($index) getName]"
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

clock_tree_synthesis {*}$tree_options \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -apply_ndr none \
  -dont_use_dummy_load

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

# TREE REPAIR
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement {*}$legalize_options

# TIMING REPAIR
# The SDC is read again now that the tree is built, so port budgets count
# from the mean clock arrival. scan_en is left free so that repair also sees
# the shift paths into SI and their hold.
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
if {$level eq "bre_top"} {
  unset_case_analysis [get_ports test_mode]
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
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement {*}$legalize_options
optimize_mirroring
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

set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/pdn.odb
foreach lib $::env(SS_LIB_FILES) {
  read_liberty $lib
}

set block [ord::get_db_block]

# CONSTRAINTS
source $::env(CHECKS_TCL)
read_checked_sdc $::env(SDC_FUNC)
check_constraints

source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)

# Repair keeps to RVT and LVT, so the SLVT share stays with synthesis, and
# never picks cells without a scan or layout twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL}

# MACRO LEGALITY
check_macros {R0 MY}
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] &&
      (([$box xMin] - [$core xMin]) % [$site getWidth] || ([$box yMin] - [$core yMin]) % [$site getHeight])} {
    error "place: macro [$inst getName] is off the placement grid"
  }
}

# GLOBAL PLACEMENT
# The scan tie is dropped once the chains are stitched, so the placer's
# repair must not buffer it.
set_dont_touch [get_nets scan_tie_lo]
# At the top, timing-driven inflation overfilled the beat bank regions and
# the placer diverged (GPL-0305), so the top places for wire length alone.
set placement_options {-routability_driven -density 0.6 -pad_left 1 -pad_right 1}
if {$::env(LEVEL) ne "bre_top"} {
  lappend placement_options -timing_driven
}
global_placement {*}$placement_options

# SCAN CHAINS
# Flops are cut into eight bands by height and each band is chained west to
# east. A partition has one segment from scan_in to scan_out. The top has a
# segment in each region between partitions: from scan_in, or from the
# partition to the west, to the scan gate ahead of the partition to the east,
# or to scan_out.
# A scan_out port leaves behind the tie and buffer that drove it in the
# netlist. Left in place, the old net keeps the port's name and the written
# netlist gives the port two drivers, so dead drivers are removed.
proc remove_dead_net {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  set inputs {}
  if {$driver ne "" && ![[$driver getMaster] isBlock]} {
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_net $input
  }
}

proc connect_sink {sink net} {
  set old [$sink getNet]
  $sink disconnect
  $sink connect $net
  if {$old ne "NULL" && $old ne $net} {
    remove_dead_net $old
  }
}

proc stitch_segment {block flops start sink} {
  set previous $start
  foreach entry [lsort -real -index 1 $flops] {
    set inst [lindex $entry 0]
    connect_sink [$inst findITerm SI] $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "scan_q_[$inst getId]"]
    }
    set previous [$qn getNet]
  }
  connect_sink $sink $previous
  return [llength $flops]
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {bre_slice bre_search}} {
    lappend partitions [list $inst [lindex [$inst getLocation] 0]]
  }
}
set partitions [lmap entry [lsort -integer -index 1 $partitions] {lindex $entry 0}]

# Segment edges in x: each partition's west edge closes a segment.
set edges {}
foreach partition $partitions {
  lappend edges [[$partition getBBox] xMin]
}
lappend edges [expr {[[$block getDieArea] xMax] + 1}]

set chains 8
unset_dont_touch [get_nets scan_tie_lo]
set segment 0
set lengths {}
foreach edge $edges {
  set members {}
  set rest {}
  foreach entry $flops {
    if {[lindex $entry 1] < $edge} {
      lappend members $entry
    } else {
      lappend rest $entry
    }
  }
  set flops $rest
  set members [lsort -real -index 2 $members]
  set per_chain [expr {int(ceil([llength $members] / double($chains)))}]

  for {set chain 0} {$chain < $chains} {incr chain} {
    if {$segment == 0} {
      set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
    } else {
      set west [lindex $partitions [expr {$segment - 1}]]
      set start [[$west findITerm "scan_out\[$chain\]"] getNet]
    }
    if {$segment < [llength $partitions]} {
      set east [lindex $partitions $segment]
      set gate [[[[$east findITerm "scan_in\[$chain\]"] getNet] getFirstOutput] getInst]
      set sink [$gate findITerm A]
    } else {
      set sink [$block findBTerm "scan_out\[$chain\]"]
    }
    set band [lrange $members [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    lappend lengths [stitch_segment $block $band $start $sink]
  }
  puts "place: segment $segment, [llength $members] scan flops, chain lengths [lrange $lengths end-7 end]"
  incr segment
}

# The scan tie goes with its last SI pin.
if {[$block findInst u_scan_tie] ne "NULL"} {
  error "place: u_scan_tie still drives [llength [[$block findNet scan_tie_lo] getITerms]] pins after stitching"
}

# ELECTRICAL REPAIR
# Port buffers go in after stitching, so scan_in and scan_out get theirs too.
# Without them repair leaves port-driven nets alone, and scan_en reaches
# every SE pin unbuffered.
buffer_ports -inputs -outputs

# The functional SDC holds scan_en at 0, and repair skips a constant net, so
# the case is lifted to buffer the scan enable tree.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design

# FLAG COLUMN
# The search writes its flag column from a kept tie and buffer (see its RTL),
# and repair leaves a net that a tie holds constant alone, so in route_r1 the
# kept buffer drove all 256 flag rows with 2.44 ns of slew at the slow
# corner. Each group of at most 16 rows gets a buffer of its own, and one
# strong buffer beside the kept one drives those.
source flow/groups.tcl
set flag_buffer [$block findInst u_flag_buffer]
if {$flag_buffer ne "NULL"} {
  set flag_net [get_full_name [get_nets -of_objects [get_pins u_flag_buffer/Y]]]
  set loads [get_pins -of_objects [get_nets $flag_net] -filter "direction == input"]
  set groups [split_loads [located_loads $loads] 16 60]
  set buffers [buffer_groups $flag_net $groups BUFx4_ASAP7_75t_R flag_row]
  lassign [pin_xy [get_pins u_flag_buffer/Y]] x y
  set heads [lmap buffer $buffers {get_pins [lindex $buffer 0]/A}]
  insert_buffer -net $flag_net -load_pins $heads -buffer_cell BUFx12f_ASAP7_75t_R \
    -location [list $x $y] -buffer_name flag_root -net_name flag_root_net
  utl::report "place: flag column of [llength $loads] rows behind [llength $buffers] buffers"
}

# LEGALIZATION
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY
global_connect
check_supplies
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $::env(BUILD_DIR)/placed.odb
write_def $::env(BUILD_DIR)/placed.def

set_thread_count $::env(THREADS)
read_db $::env(ECO_BASE_DB)
source flow/corners.tcl
read_repair_corners

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set level $::env(LEVEL)
set max_layer $::env(MAX_LAYER)
set build $::env(BUILD_DIR)
set cell_limit $::env(ECO_CELL_LIMIT)
file mkdir $build

# CONSTRAINTS
# As in the base's ECO stage: scan_en (and test_mode at the top) are free.
set ::clock_tree_built 1
set ::repair_reset_hold 1
source $::env(CHECKS_TCL)
read_checked_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
if {$level eq "bre_top"} {
  unset_case_analysis [get_ports test_mode]
  set_false_path -hold -from [get_clocks axil_clk] -to [get_clocks clk]
  set_false_path -hold -from [all_registers -clock clk] -to [get_clocks axil_clk]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

proc physical {master} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]
}

# SCAN CHAINS
# A chain runs from QN to the next SI pin, at times through repeaters that
# also drive functional loads. chain_sink gives the SI pin or scan_out port
# that follows a net.
proc is_repeater {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}
proc chain_sink {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst]} {
      set sink [chain_sink [[$inst findITerm Y] getNet]]
      if {$sink ne ""} {
        return $sink
      }
    }
  }
  return ""
}
proc is_port {object} {
  return [string match *dbBTerm $object]
}
proc chain_lengths {block} {
  set lengths {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set port "scan_out\[$chain\]"
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while 1 {
      set sink [chain_sink $net]
      if {$sink eq "" || ([is_port $sink] && [$sink getName] eq $port)} {
        break
      }
      if {[is_port $sink]} {
        utl::error ECO 1 "chain $chain ends at [$sink getName] after $length registers"
      }
      incr length
      set net [[[$sink getInst] findITerm QN] getNet]
    }
    if {$sink eq ""} {
      utl::error ECO 2 "chain $chain is open after $length registers"
    }
    lappend lengths $length
  }
  return $lengths
}
utl::report "eco: base chain lengths [chain_lengths $block]"

# CONNECTIVITY DUMP
set dump_file $build/eco_database.txt
set dump [open $dump_file w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[physical $master]} {
    continue
  }
  puts $dump "I\t[$inst getName]\t[$master getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set direction [expr {[$iterm isOutputSignal] ? "output" : "input"}]
    puts $dump "C\t[$inst getName]\t[[$iterm getMTerm] getName]\t$direction\t[$net getName]"
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && ![$net isSpecial]} {
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "input" : "output"}]
    puts $dump "P\t[$bterm getName]\t$direction\t[$net getName]"
  }
}
close $dump

# FUNCTIONAL PATCH
set patch_file $build/eco_patch.txt
exec python3 eco/cone_patch.py --database $dump_file --revision $::env(ECO_REVISION_NETLIST) \
  --top $level --liberty {*}$::env(SS_LIB_FILES) --out $patch_file \
  --report $build/eco_patch.rpt >@ stdout 2>@ stderr

# SAVED ROUTING
# Every net's wire is detached and kept with its guides and pins, because the
# timing below reads global routes, which need nets without wires. Nets whose
# pins neither change nor move take their wires and guides back before
# detailed routing, so the base's routing and timing stay as signed off. With
# all wires rerouted from the same guides instead, half the slice's nets came
# out different and a base path lost 14 ps.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] \
                    [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list PORT [$bterm getName]]
  }
  return [lsort $pins]
}
set saved_guides {}
set saved_wires {}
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
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $wire detach
    dict set saved_wires [$net getName] $wire
  }
}
grt::clear_route_guides
utl::report "eco: [dict size $saved_wires] nets with saved wires, [dict size $saved_guides] with saved guides"

# Taps and endcaps stay in this list, so that they are locked with the
# other base cells whenever the placers run.
remove_fillers
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# APPLY PATCH
set new_cells {}
set new_flops {}
set candidates {}
set removed {}
set rewired {}
set handle [open $patch_file]
set records [split [string trim [read $handle]] \n]
close $handle
foreach record $records {
  lassign $record kind first second third
  switch $kind {
    net {
      odb::dbNet_create $block $first
    }
    cell - flop {
      set master [[ord::get_db] findMaster $second]
      if {$master eq "NULL" || [odb::dbInst_create $block $master $first] eq "NULL"} {
        utl::error ECO 3 "cannot create $first ($second)"
      }
      lappend new_cells $first
      if {$kind eq "flop"} {
        dict set new_flops $first $third
      }
    }
    candidate {
      dict lappend candidates $first $second
    }
    connect {
      set net [$block findNet $third]
      if {$first eq ""} {
        set bterm [$block findBTerm $second]
        $bterm disconnect
        $bterm connect $net
        continue
      }
      set iterm [[$block findInst $first] findITerm $second]
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
        if {[lsearch -exact $new_cells $first] < 0} {
          dict set rewired $first 1
        }
      }
      $iterm connect $net
    }
    disconnect {
      [[$block findInst $first] findITerm $second] disconnect
    }
    remove {
      lappend removed $first
    }
    default {
      utl::error ECO 4 "unknown patch record: $record"
    }
  }
}
foreach name $removed {
  dict unset rewired $name
  set inst [$block findInst $name]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    }
  }
}
utl::report "eco: patch of [llength $new_cells] new cells ([dict size $new_flops] registers),\
  [llength $removed] removed, [dict size $rewired] rewired"

# PLACEMENT SEED
# A new cell starts at the centre of the pins that it connects to, and cells
# that see only other new cells start at the centre of the patch. A few
# rounds of averaging settle chains of new cells.
proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
      foreach other [$net getITerms] {
        if {[$other getInst] ne $inst} {
          lappend pins $other
        }
      }
    }
  }
  return $pins
}
proc seed_positions {block names positions rounds} {
  for {set round 0} {$round < $rounds} {incr round} {
    set next $positions
    foreach name $names {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [signal_pins [$block findInst $name]] {
        set other [[$iterm getInst] getName]
        if {[dict exists $positions $other]} {
          lassign [dict get $positions $other] x y
        } elseif {[lsearch -exact $names $other] < 0} {
          lassign [$iterm getAvgXY] found x y
          if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
          }
        } else {
          continue
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
      if {$count} {
        dict set next $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
      }
    }
    set positions $next
  }
  return $positions
}
set positions {}
if {[llength $new_cells]} {
  set positions [seed_positions $block $new_cells {} 1]
  if {![dict size $positions]} {
    utl::error ECO 5 "no new cell touches the base netlist"
  }
  set xs [lmap {name xy} $positions {lindex $xy 0}]
  set ys [lmap {name xy} $positions {lindex $xy 1}]
  set centre [list [expr {[::tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[::tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  foreach name $new_cells {
    if {![dict exists $positions $name]} {
      dict set positions $name $centre
    }
  }
  set positions [seed_positions $block $new_cells $positions 20]
}
foreach name $new_cells {
  lassign [dict get $positions $name] x y
  set inst [$block findInst $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# NEW REGISTERS
# Each new register takes the clock leaf and scan enable of the nearest
# register on the same clock, and goes into the chain in front of the SI pin
# or scan_out port that follows that register. Its QN continues the chain,
# so the chain inverts once more behind it.
dict for {name root} $new_flops {
  set inst [$block findInst $name]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance 1e30
  foreach candidate [dict get $candidates $name] {
    lassign [[$block findInst $candidate] getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$distance < $best_distance} {
      set best [$block findInst $candidate]
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error ECO 6 "no register on clock $root for $name"
  }
  [$inst findITerm CLK] connect [[$best findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]

  set sink [chain_sink [[$best findITerm QN] getNet]]
  if {$sink eq ""} {
    utl::error ECO 7 "[$best getName] leads to no scan chain"
  }
  set chain_net [$sink getNet]
  set out [[$inst findITerm QN] getNet]
  if {$out eq "NULL"} {
    set out [odb::dbNet_create $block "revb_scan_[$inst getId]"]
    [$inst findITerm QN] connect $out
  }
  [$inst findITerm SI] connect $chain_net
  $sink disconnect
  $sink connect $out
  set sink_name [expr {[is_port $sink] ? [$sink getName] : "[[$sink getInst] getName]/SI"}]
  utl::report "eco: $name on the clock leaf of [$best getName],\
    [format %.1f [expr {$best_distance / double($dbu)}]] um away, and in front of $sink_name"
}
utl::report "eco: patched chain lengths [chain_lengths $block]"

# LEGALIZATION
# Only new and changed cells move: every other cell is locked around each
# placement step.
proc lock_unchanged {block before} {
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] &&
        [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } elseif {![physical [$inst getMaster]]} {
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
proc legalize {block before} {
  set changed [lock_unchanged $block $before]
  detailed_placement
  unlock_all $block
  return $changed
}

# The seeds spread a patch along its fan-in, so the new cells get a global
# placement of their own, with every base cell locked, before legalization.
if {[llength $new_cells]} {
  lock_unchanged $block $before
  global_placement -skip_initial_place -density 0.9
  unlock_all $block
}
set changed [legalize $block $before]
utl::report "eco: $changed new cells placed"

# TIMING ON GLOBAL ROUTES
proc global_routes {block max_layer report} {
  set_global_routing_layer_adjustment M2-$max_layer 0.3
  if {$::env(LEVEL) eq "bre_top"} {
    set_global_routing_layer_adjustment M6-M7 0.1
  }
  global_route -congestion_iterations 50 -congestion_report_file $report
}
global_routes $block $max_layer $build/eco_congestion_patch.rpt
estimate_parasitics -global_routing
utl::report "eco: patched, on global routes"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min

# REPAIR AROUND THE PATCH
# Repairs may change only the patch and the cells on its nets, because the
# base outside it is signed off as it stands and every change counts against
# the cell limit. The rest is held with dont_touch, which the database then
# drops again.
proc patch_cells {block before rewired} {
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[physical [$inst getMaster]]} {
      continue
    }
    if {[dict exists $rewired $name] || ![dict exists $before $name] ||
        [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      dict set cells $name 1
    }
  }
  set nets {}
  foreach name [dict keys $cells] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getName] in {CLK SE}} {
        continue
      }
      dict set nets [$net getName] 1
      foreach other [$net getITerms] {
        dict set cells [[$other getInst] getName] 1
      }
    }
  }
  return [list $cells $nets]
}
proc hold_outside {block patch flag} {
  lassign $patch cells nets
  foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]]} {
      $inst setDoNotTouch $flag
    }
  }
  foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $nets [$net getName]]} {
      $net setDoNotTouch $flag
    }
  }
}
set patch [patch_cells $block $before $rewired]
utl::report "eco: repair limited to [dict size [lindex $patch 0]] cells and [dict size [lindex $patch 1]] nets"
hold_outside $block $patch 1
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 20 -repair_tns 100
repair_timing -hold -hold_margin 15
hold_outside $block $patch 0
set changed [legalize $block $before]
check_placement -verbose
utl::report "eco: $changed new or changed cells after repair"
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_checks -path_delay max -scenes slow -group_path_count 5 -format end

# CELL COUNT
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[physical [$inst getMaster]]} {
    continue
  }
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr moved
  }
}
set gone 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr gone
  }
}
set moved_physical 0
foreach inst [$block getInsts] {
  if {[physical [$inst getMaster]] && [dict exists $before [$inst getName]] &&
      [dict get $before [$inst getName]] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    incr moved_physical
  }
}
if {$moved_physical} {
  utl::error ECO 9 "$moved_physical taps or endcaps moved"
}
set touched [expr {$added + $gone + $moved}]
set count_file [open $build/eco_cells.rpt w]
puts $count_file "added $added\nremoved $gone\nmoved_or_resized $moved\nrewired_in_place [dict size $rewired]\ntotal $touched\nlimit $cell_limit"
close $count_file
utl::report "eco: $added cells added, $gone removed, $moved moved or resized,\
  [dict size $rewired] rewired in place: $touched against a limit of $cell_limit"
if {$touched > $cell_limit} {
  utl::error ECO 8 "$touched cells added, removed, moved or resized, over the limit of $cell_limit"
}

# ROUTING
# A full global route on the patched placement gives the new and changed
# nets their guides. The unchanged nets take back their own wires and guides,
# and the wires of changed nets go.
filler_placement {DECAP*_ASAP7_75t_R FILLER*_ASAP7_75t_R DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_SL FILLER*_ASAP7_75t_SL}
check_placement -verbose
global_connect
global_routes $block $max_layer $build/eco_congestion.rpt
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
    if {[dict exists $saved_wires $name]} {
      [dict get $saved_wires $name] attach $net
      dict unset saved_wires $name
    }
    incr restored
  } else {
    incr rerouted
  }
}
dict for {name wire} $saved_wires {
  odb::dbWire_destroy $wire
}
utl::report "eco: $restored nets keep their wires and guides from the base, $rerouted new or changed nets are routed"

# Detailed routing runs in a session of its own (eco/eco_route.tcl).
write_db $build/eco_placed.odb

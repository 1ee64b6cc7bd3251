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
# The scan tie is dropped once the chains are stitched, so repair must not
# buffer it.
set_dont_touch [get_nets scan_tie_lo]
global_placement -timing_driven -routability_driven -density 0.6 -pad_left 1 -pad_right 1

# SCAN CHAINS
# Flops are cut into eight bands by height and each band is chained west to
# east, from scan_in on the west edge to scan_out on the east edge.
# The top chains through the partitions, which is left to a later stage, so
# its own flops keep the tie for now.
if {$::env(LEVEL) ne "bre_top"} {
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set location [$inst getLocation]
      lappend flops [list $inst [lindex $location 0] [lindex $location 1]]
    }
  }
  set flops [lsort -real -index 2 $flops]
  set chains 8
  unset_dont_touch [get_nets scan_tie_lo]
  set per_chain [expr {int(ceil([llength $flops] / double($chains)))}]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]

    foreach entry [lsort -real -index 1 $band] {
      set inst [lindex $entry 0]
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous

      set qn [$inst findITerm QN]
      if {[$qn getNet] eq "NULL"} {
        $qn connect [odb::dbNet_create $block "scan_q_[$inst getId]"]
      }
      set previous [$qn getNet]
    }

    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    $scan_out disconnect
    $scan_out connect $previous
  }

  odb::dbInst_destroy [$block findInst u_scan_tie]
  odb::dbNet_destroy [$block findNet scan_tie_lo]
  puts "place: [llength $flops] scan flops in $chains chains of up to $per_chain"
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

set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)

proc logic_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      dict set cells [$inst getName] [list [$master getName] [$inst getLocation]]
    }
  }
  return $cells
}

# START
# The base's finish removed the M5 obstructions over the partitions, and the
# partitions' top abstract leaves M5 open, so the obstructions are laid again
# ahead of any routing (as in the floorplan). Finish removes them again.
if {$::env(REVB_TOP_STEP) eq "start"} {
  read_db $::env(ECO_BASE_DB)
  set block [ord::get_db_block]
  set m5 [[[ord::get_db] getTech] findLayer M5]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      odb::dbObstruction_create $block $m5 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
  utl::report "revb: [llength [$block getObstructions]] M5 obstructions over the partitions"
  write_db $build/start.odb
  exit
}

# CELL COUNT
# Counted as in the partitions' functional ECO, against the base's database,
# on the hold stage's database, which finish takes as it is.
read_db $build/hold.odb
set base [odb::dbDatabase_create]
odb::read_db $base $::env(ECO_BASE_DB)
set before [logic_cells [[$base getChip] getBlock]]
set after [logic_cells [ord::get_db_block]]
set added 0
set changed 0
dict for {name cell} $after {
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] ne $cell} {
    incr changed
  }
}
set removed 0
foreach name [dict keys $before] {
  if {![dict exists $after $name]} {
    incr removed
  }
}
set touched [expr {$added + $removed + $changed}]
set limit $::env(ECO_CELL_LIMIT)
set count_file [open $build/eco_cells.rpt w]
puts $count_file "added $added\nremoved $removed\nmoved_or_resized $changed\ntotal $touched\nlimit $limit"
close $count_file
utl::report "revb: $added cells added, $removed removed, $changed moved or resized: $touched against a limit of $limit"
if {$touched > $limit} {
  utl::error ECO 20 "$touched cells added, removed, moved or resized, over the limit of $limit"
}

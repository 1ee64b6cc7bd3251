# KEPT ROUTING
# A net's signature: each pin's cell, master, location and orientation.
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

# Saves each signal net's signature, guides and a copy of its wire, and
# returns them by net name. The copies are free wires of the block, so they
# must be taken before extraction, which rewrites every net's wire as ordered
# paths and drops the router's patches.
proc save_routing {block} {
  set saved {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested]]
    }
    set copy NULL
    if {[$net getWire] ne "NULL"} {
      set copy [odb::dbWire_create $block]
      $copy append [$net getWire]
    }
    dict set saved [$net getName] [list [net_signature $net] $guides $copy]
  }
  return $saved
}

# Removes every signal wire and guide ahead of a full global route.
proc clear_routing {block} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  grt::clear_route_guides
}

# A signature without the masters: a net whose cells were only sized.
proc placed_signature {signature} {
  return [lmap pin $signature {lreplace $pin 2 2}]
}

# Gives every net whose signature is unchanged its saved guides and wire
# back, drops the wires of the others and returns the names of the nets left
# to the detailed router. A net whose cells were only sized, in place, keeps
# its saved guides and loses only its wire, so that the detailed router
# takes the old layers and path again: with the new global route's guides,
# a clean build's search had a sized buffer's 40 um net rerouted with more
# resistance, and its far loads read 331 ps at sign-off against 324 ps
# before the size-up.
proc restore_routing {block saved} {
  set changed {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {![dict exists $saved $name]} {
      lappend changed $name
      continue
    }
    lassign [dict get $saved $name] signature guides copy
    set kept [expr {$signature eq [net_signature $net]}]
    set sized [expr {!$kept && [llength $guides] &&
                     [placed_signature $signature] eq [placed_signature [net_signature $net]]}]
    if {!$kept && !$sized} {
      lappend changed $name
      continue
    }
    if {[llength $guides]} {
      $net clearGuides
      foreach guide $guides {
        odb::dbGuide_create $net {*}$guide
      }
    }
    if {$kept && $copy ne "NULL"} {
      $copy attach $net
    } elseif {$copy ne "NULL"} {
      odb::dbWire_destroy $copy
    }
    if {$sized} {
      lappend changed $name
    }
    dict unset saved $name
  }
  dict for {name entry} $saved {
    set copy [lindex $entry 2]
    if {$copy ne "NULL"} {
      odb::dbWire_destroy $copy
    }
  }
  return $changed
}

# LEGALIZATION
# Only new and changed cells move: every other cell is locked around each
# placement step.
proc placement_snapshot {block} {
  set snapshot {}
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $snapshot
}

proc changed_cells {block before} {
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] ||
        [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      lappend names $name
    }
  }
  return $names
}

proc legalize_changed {block before args} {
  set changed [changed_cells $block $before]
  foreach inst [$block getInsts] {
    if {[$inst getName] ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement {*}$args
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# EXTRACTED PARASITICS
# Copies a SPEF without the nets named in drop (names compared without
# escapes) and returns the number of nets left out.
proc filter_spef {in out drop} {
  set fin [open $in r]
  set fout [open $out w]
  set section header
  set index {}
  set skip 0
  set dropped 0
  while {[gets $fin line] >= 0} {
    if {$skip} {
      if {[string match "\*END*" $line]} {
        set skip 0
      }
      continue
    }
    if {[string match "\*NAME_MAP*" $line]} {
      set section map
    } elseif {[string match "\*D_NET *" $line]} {
      set section nets
      set ref [lindex [split $line] 1]
      set name [expr {[dict exists $index $ref] ? [dict get $index $ref] : [string map {\\ {}} $ref]}]
      if {[dict exists $drop $name]} {
        set skip 1
        incr dropped
        continue
      }
    } elseif {[regexp {^\*[A-Z_]+} $line]} {
      set section other
    } elseif {$section eq "map" && [regexp {^(\*[0-9]+)\s+(\S+)} $line -> ref name]} {
      dict set index $ref [string map {\\ {}} $name]
    }
    puts $fout $line
  }
  close $fin
  close $fout
  return $dropped
}

# Input pins over the slew limit, from the timer's own report.
proc slew_violators {} {
  utl::teeStringBegin
  report_check_types -max_slew -violators
  set log [utl::teeStringEnd]
  set pins {}
  foreach line [split $log \n] {
    if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

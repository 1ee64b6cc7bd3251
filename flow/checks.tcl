# A stage sources this file and calls the checks that apply to it. Each
# check ends the run with an error, so make stops on the first failure.

proc flow_fail {check message} {
    error "$check: $message"
}

# CONSTRAINTS

# Reads an SDC while capturing the log, because OpenSTA reports a query that
# matches nothing as a warning and carries on without the constraint.
proc read_checked_sdc {file} {
    utl::teeStringBegin
    set failed [catch {uplevel #0 [list source $file]} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        flow_fail sdc "$file: $message"
    }
    set misses [regexp -all -inline -line {^.*not found.*$} $log]
    if {[llength $misses]} {
        flow_fail sdc "$file names objects that do not exist:\n[join $misses \n]"
    }
}

proc check_constraints {} {
    utl::teeStringBegin
    check_setup -verbose
    set log [utl::teeStringEnd]
    set problems [regexp -all -inline -line {^Warning: There (is|are) .*$} $log]
    if {[llength $problems]} {
        flow_fail constraints [join [lmap {line verb} $problems {set line}] \n]
    }
    puts "checks: constraints clean"
}

# MACROS

proc macro_box {inst} {
    set box [$inst getBBox]
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Upright means R0 or mirrored about y. Rotated, the SRAM's M4 straps run
# parallel to the M5 straps and cannot be joined.
proc check_macros {{orientations {R0 MY}}} {
    set block [ord::get_db_block]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set core [$block getCoreArea]
    set faults {}
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            lappend faults "$name is not placed"
            continue
        }
        lassign [macro_box $inst] x0 y0 x1 y1
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid || $y % $grid} {
            lappend faults "$name is off the manufacturing grid"
        }
        if {[$inst getOrient] ni $orientations} {
            lappend faults "$name has orientation [$inst getOrient]"
        }
        foreach other $placed {
            lassign [macro_box $other] u0 v0 u1 v1
            if {$x0 < $u1 && $u0 < $x1 && $y0 < $v1 && $v0 < $y1} {
                lappend faults "$name overlaps [$other getName]"
            }
        }
        lappend placed $inst
    }
    if {[llength $faults]} {
        flow_fail macros [join $faults \n]
    }
    puts "checks: [llength $placed] macros legal"
}

# SUPPLIES

proc check_supplies {} {
    set faults {}
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} {
                continue
            }
            incr count
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
            } elseif {[$net getSigType] ne $type} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], which is not $type"
            }
        }
    }
    if {[llength $faults]} {
        set shown [lrange $faults 0 19]
        flow_fail supplies "[llength $faults] supply pins wrong, first:\n[join $shown \n]"
    }
    puts "checks: $count supply pins connected"
}

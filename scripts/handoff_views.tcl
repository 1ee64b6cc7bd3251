set_thread_count $::env(THREADS)
set level $::env(LEVEL)
set mode $::env(HANDOFF_MODE)
set source_dir $::env(HANDOFF_SOURCE)
set out $::env(HANDOFF_OUT)

foreach file [list $source_dir/final.odb $source_dir/final.spef {*}$::env(HANDOFF_LIB_FILES)] {
  if {![file isfile $file]} {
    error "handoff: $file is missing"
  }
}

# DATABASE AND SLOW CORNER
read_db $source_dir/final.odb
foreach lib $::env(HANDOFF_LIB_FILES) {
  read_liberty $lib
}
read_spef $source_dir/final.spef

# RESOLVED CONSTRAINTS
# The SDC is read on the extracted database with the clock tree built, since
# the port delays count from the register nearest the mean clock arrival and
# that choice depends on the propagated arrivals. write_sdc then gives plain
# SDC that needs neither the query procs nor the sign-off helper.
set ::clock_tree_built 1
source $::env(CHECKS_TCL)
read_checked_sdc constraints/${level}_$mode.sdc
write_sdc -no_timestamp $out/${level}_$mode.sdc

if {$mode ne "func"} {
  exit
}

# PIN ORDER
set block [ord::get_db_block]
set die [$block getDieArea]
set unit [$block getDbUnitsPerMicron]
set side_rank {west 0 north 1 east 2 south 3}
set rows {}
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    set layers {}
    set shapes 0
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict incr layers [[$box getTechLayer] getName]
        incr shapes
      }
    }
    lappend supplies [list [$bterm getName] $shapes [dict keys $layers]]
    continue
  }

  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
    if {[$box xMin] == [$die xMin]} {
      set side west
      set position $y
    } elseif {[$box xMax] == [$die xMax]} {
      set side east
      set position $y
    } elseif {[$box yMax] == [$die yMax]} {
      set side north
      set position $x
    } elseif {[$box yMin] == [$die yMin]} {
      set side south
      set position $x
    } else {
      error "handoff: port [$bterm getName] lies on no edge of the die"
    }
    lappend rows [list [dict get $side_rank $side] $position [$bterm getName] \
      [string tolower [$bterm getIoType]] $side [[$box getTechLayer] getName] $x $y]
  }
}

set pins [open $out/${level}_pins.txt w]
foreach row [lsort -integer -index 0 [lsort -real -index 1 $rows]] {
  lassign $row rank position name direction side layer x y
  puts $pins [format "%s %s %s %s %.3f %.3f" $name $direction $side $layer $x $y]
}
close $pins

# RC CORNERS
# The three SPEF files are one extraction, which holds only while the PDK's
# rules carry a single density model.
set rules [open $::env(PLATFORM_DIR)/rcx_patterns.rules]
set rule_text [read $rules]
close $rules
set models [regexp -all -line {^DensityModel\s} $rule_text]
if {$models != 1} {
  error "handoff: the extraction rules hold $models RC corners, so one SPEF cannot serve every corner"
}

# README
set outline [format "%.3f x %.3f um, lower left corner at (%.3f, %.3f)" \
  [expr {[$die dx] / double($unit)}] [expr {[$die dy] / double($unit)}] \
  [expr {[$die xMin] / double($unit)}] [expr {[$die yMin] / double($unit)}]]
set readme [open $out/README.txt w]
puts $readme "$level, revision $::env(HANDOFF_REVISION), built by make handoff from $source_dir.\n"
puts $readme "Die: $outline.\n"
puts $readme "Files:"
foreach {file contents} [list \
    $level.odb "routed OpenROAD database (final.odb)" \
    $level.gds "layout" \
    $level.lef "abstract" \
    $level.v "netlist, without taps, fillers and decaps" \
    ${level}_slow.lib "timing view, SS corner" \
    ${level}_typical.lib "timing view, TT corner" \
    ${level}_fast.lib "timing view, FF corner" \
    ${level}_slow.spef "parasitics" \
    ${level}_typical.spef "parasitics" \
    ${level}_fast.spef "parasitics" \
    ${level}_func.sdc "constraints, function mode" \
    ${level}_shift.sdc "constraints, scan shift mode" \
    ${level}_pins.txt "pin order"] {
  puts $readme [format "  %-24s %s" $file $contents]
}
puts $readme "
The three SPEF files are copies of one OpenRCX extraction. The PDK's
extraction rules (rcx_patterns.rules) hold a single RC corner, so the same
parasitics serve the slow, typical and fast corners, and the corners differ
only in their cell views.

The SDC files are the project's constraints as OpenSTA resolved them on this
database with its parasitics, the slow corner loaded and propagated clocks.
They need no other script. Port delays count from the clock pin named in
-reference_pin, the register whose clock arrival at the slow corner is
nearest the mean of all registers. The project's sign-off resolves that
register at each corner, so at the fast corner it can pick another one.

In each timing view the setup and hold of every data input are tables over
the input transition (10 to 320 ps), measured with the project's derates,
and 320 ps is the limit on the view's pins, as on the kit's cells. Inputs
whose registers run on the divided AXI4-Lite clock have no checks in the
top's view; they are timed from its SDC.

The SRAM (fakeram_256x128) has a typical view only. Every corner times it
from that view with a 10% derate, so the timing of SRAM paths in the
partitions' views is an estimate.

Pin order: one line per signal port with name, direction, side, layer and
the pin centre x and y in um, sorted by side (west, north, east, south) and
then by position (y upwards on the west and east sides, x eastwards on the
north and south sides).

Supply pins, which the pin order leaves out:"
foreach supply $supplies {
  lassign $supply name shapes layers
  puts $readme "  $name: $shapes shapes on [join $layers {, }]"
}
close $readme

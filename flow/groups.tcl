# LOAD GROUPS
# Shared by placement (the search's flag column) and the clock tree (local
# clock buffers): a net's loads are cut into groups by location, and each
# group gets a buffer of its own at its centre.

proc tcl::mathfunc::sum {args} {
  set total 0.0
  foreach value $args {
    set total [expr {$total + $value}]
  }
  return $total
}

# Splits {pin x y} items into halves along the longer side until each part
# has at most max_count items within a half perimeter of max_span um.
proc split_loads {items max_count max_span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] <= $max_count && $dx + $dy <= $max_span} {
    return [list $items]
  }
  set sorted [lsort -real -index [expr {$dx >= $dy ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_loads [lrange $sorted 0 [expr {$half - 1}]] $max_count $max_span] \
                 [split_loads [lrange $sorted $half end] $max_count $max_span]]
}

# A pin's location in um, from the database: the timer gives none for an
# SRAM's pins.
proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# The load pins of an STA net with their locations in um.
proc located_loads {pins} {
  set items {}
  foreach pin $pins {
    lappend items [list $pin {*}[pin_xy $pin]]
  }
  return $items
}

# The instance that drives a pin's net.
proc inserted_buffer {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  return [get_full_name [get_cells -of_objects $driver]]
}

# Puts a buffer of cell ahead of each group of items on net, at the group's
# centre, and returns a list of {buffer pins} for the groups. A group more
# than reach um from the net's driver gets its buffer half-way, so that
# neither the driver nor the buffer drives the whole distance: in route_r2 a
# buffer beside two registers 90 um from its driver saw 395 ps of slew.
proc buffer_groups {net groups cell prefix {reach 50}} {
  upvar #0 ::group_buffer_index index
  if {![info exists index]} {
    set index 0
  }
  set buffers {}
  foreach group $groups {
    set pins [lmap item $group {lindex $item 0}]
    set count [llength $group]
    set x [expr {[tcl::mathfunc::sum {*}[lmap item $group {lindex $item 1}]] / $count}]
    set y [expr {[tcl::mathfunc::sum {*}[lmap item $group {lindex $item 2}]] / $count}]
    set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
    if {[llength $driver] == 1} {
      lassign [pin_xy $driver] driver_x driver_y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
        set x [expr {($x + $driver_x) / 2}]
        set y [expr {($y + $driver_y) / 2}]
      }
    }
    set name ${prefix}_$index
    insert_buffer -net $net -load_pins $pins -buffer_cell $cell \
      -location [list $x $y] -buffer_name $name -net_name ${name}_net
    # The buffer's name may get a number appended, so it is found again
    # as the driver of its loads.
    lappend buffers [list [inserted_buffer [lindex $pins 0]] $pins]
    incr index
  }
  return $buffers
}

# PORT REGISTERS
# The registers that a path from an input ends on or a path to an output
# starts from, as a dict of their clock pins by name; clock gates are left
# out. A path's pins run from its end back through the launching clock
# network, so the register that starts an output path is found from the
# path's start, not from its first pin: read from the first pin, the list
# held no output register at all (release_r3: the top's 128 res_data
# registers came 80 ps ahead of the mean at sign-off, and neither the tree
# stage nor the hold stage's clock step had counted them).
proc port_register_pins {} {
  set pins {}
  foreach path_end [find_timing_paths -from [all_inputs -no_clocks] \
                      -group_path_count 100000 -endpoint_path_count 1] {
    lappend pins [$path_end pin]
  }
  foreach path_end [find_timing_paths -to [all_outputs] -group_path_count 100000 \
                      -endpoint_path_count 50 -unique_paths_to_endpoint] {
    lappend pins [[[$path_end path] start_path] pin]
  }
  set found {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {[llength $clock_pin] && ![string match ICG* [get_property $inst ref_name]]} {
      dict set found [get_full_name $clock_pin] $clock_pin
    }
  }
  return $found
}

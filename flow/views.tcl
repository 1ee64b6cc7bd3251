set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/final.odb
source flow/corners.tcl
set corner $::env(VIEW_CORNER)
read_view_corner $corner
set level $::env(LEVEL)

# The view is written from the SDC without a driver on clk, because
# write_timing_model would add that driver's delay to every arc.
set ::clock_tree_built 1
set ::writing_views 1
source $::env(CHECKS_TCL)
read_checked_sdc $::env(SDC_FUNC)

# In a session of one corner the timer ignores the extraction until it is
# written out and read back: the views before route_r6 carried no wire
# parasitics (the top's registers at 221 ps mean arrival at the fast corner
# against 496 ps with the SPEF read, and the slice's slow insertion delay
# at 222 ps).
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set spef $::env(BUILD_DIR)/views_$corner.spef
write_spef $spef
read_spef $spef
file delete $spef

# INPUT TRANSITIONS
# write_timing_model reads each input's setup and hold at one input slew and
# leaves the derates out, so the view's checks held for neither the top's
# slews nor its on-chip variation: in route_r9, revision B's search margin
# input read 116 ps short of flat timing at the top (a delay cell on the pin
# at 256 ps slew) and the beat bus into u_slice1 10 ps short of hold. The
# model is written at the first transition below, and each data input's
# checks are then measured again, derated, at every transition and written
# as tables over the input transition. The tables end at the kit's 320 ps
# limit, which the view takes as its own, so the top is held to it at the
# partitions' pins as well.
set transitions {10 40 80 160 320}
set data_inputs [all_inputs -no_clocks]
set_input_transition [lindex $transitions 0] $data_inputs
set lib_file $::env(BUILD_DIR)/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $lib_file

# The worst check of a port's data edge on rising clk, with the data delay
# counted from the pin: setup as data delay plus setup time less the clock
# delay, hold as clock delay plus hold time less data delay (ps).
proc input_check {port edge side} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -${edge}_from $port -group_path_count 5 -endpoint_path_count 1] {
    if {![$end is_check] || [[$end target_clk_edge] transition] ni {rise ^}} {
      continue
    }
    set path [$end path]
    set data [expr {[$path arrival] - [[$path start_path] arrival]}]
    if {$side eq "max"} {
      set value [expr {($data + [$end margin] - [$end target_clk_delay]) * 1e12}]
    } else {
      set value [expr {([$end target_clk_delay] + [$end margin] - $data) * 1e12}]
    }
    if {$worst eq "" || $value > $worst} {
      set worst $value
    }
  }
  return $worst
}

proc measure_checks {ports} {
  set checks {}
  foreach port $ports {
    set name [get_full_name $port]
    foreach side {max min} type {setup_rising hold_rising} {
      foreach edge {rise fall} {
        set value [input_check $port $edge $side]
        if {$value ne ""} {
          dict set checks $name $type $edge $value
        }
      }
    }
  }
  return $checks
}

set tables {}
foreach transition $transitions {
  set_input_transition $transition $data_inputs
  dict for {name types} [measure_checks $data_inputs] {
    dict for {type edges} $types {
      dict for {edge value} $edges {
        dict lappend tables $name,$type,$edge [format %.3f $value]
      }
    }
  }
}

# Without the derates and at the model's own transition, the measurement
# must give the model's scalars, or its reading of the paths is wrong.
unset_timing_derate
set_input_transition [lindex $transitions 0] $data_inputs
set nominal [measure_checks $data_inputs]

set in [open $lib_file]
set lines [split [read $in] \n]
close $in
set pin ""
set related ""
set type ""
set replace ""
set replaced 0
set kept_checks {}
set checked {}
set out_lines {}
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    dict set checked $pin 1
  } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\)} $line -> indent edge]
            && $related eq "clk" && $type in {setup_rising hold_rising}} {
    # A check that no register gives (the top's reset pins reach only their
    # synchronizers' asynchronous pins under a path delay) keeps the model's
    # scalar.
    set key $pin,$type,$edge
    if {![dict exists $tables $key]} {
      lappend kept_checks $key
    } elseif {[llength [dict get $tables $key]] != [llength $transitions]} {
      error "views: $type of $edge data at $pin measured at only some transitions"
    } else {
      set line "${indent}${edge}_constraint(input_transition) \{"
      set replace $key
    }
  } elseif {$replace ne "" && [regexp {^(\s*)values\("([^"]+)"\)} $line -> indent scalar]} {
    lassign [split $replace ,] name check edge
    set own [dict get $nominal $name $check $edge]
    if {abs($own - $scalar) > 0.5} {
      error "views: $check of $edge data at $name measures [format %.1f $own] ps underated against the model's $scalar ps"
    }
    set line "${indent}values(\"[join [dict get $tables $replace] {, }]\");"
    set replace ""
    incr replaced
  } elseif {[regexp {^(\s*)lu_table_template\(template_1\)} $line -> indent]} {
    lappend out_lines "${indent}lu_table_template(input_transition) \{" \
      "${indent}  variable_1 : constrained_pin_transition;" \
      "${indent}  index_1(\"[join $transitions {, }]\");" "${indent}\}"
  } elseif {[regexp {^(\s*)slew_derate_from_library} $line -> indent]} {
    lappend out_lines $line "${indent}default_max_transition : [lindex $transitions end];"
    continue
  }
  lappend out_lines $line
}
# The model holds no check of an input whose registers run on a generated
# clock (the top's AXI4-Lite inputs), so those measurements stay out.
set unplaced {}
dict for {key values} $tables {
  if {![dict exists $checked [lindex [split $key ,] 0]]} {
    lappend unplaced $key
  }
}
if {$replaced + [llength $unplaced] != [dict size $tables]} {
  error "views: [dict size $tables] input checks measured, $replaced written and [llength $unplaced] without a place in the model"
}
set out [open $lib_file w]
puts -nonewline $out [join $out_lines \n]
close $out
utl::report "views: $replaced input checks of $level at $corner written as tables over [join $transitions {, }] ps"
if {[llength $unplaced]} {
  utl::report "views: [llength $unplaced] measured checks of inputs without checks in the model left out: [join $unplaced { }]"
}
if {[llength $kept_checks]} {
  utl::report "views: [llength $kept_checks] checks kept from the model, with no register check measured: [join $kept_checks { }]"
}

# The abstract and the constraints as read go with the slow view.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(BUILD_DIR)/$level.lef

  # The top's own copy leaves M5 out of the obstructions, and the top blocks
  # M5 over the partition with a routing obstruction of its own instead. The
  # global router halves a layer's capacity wherever a macro obstructs the
  # layer below it, which over the partitions left the top half of M6, its
  # only horizontal layer there (trial on route_r1's tree: 13,037 overflows
  # after three rounds, none once the M5 obstruction was the top's).
  if {$level ne "bre_top"} {
    set in [open $::env(BUILD_DIR)/$level.lef]
    set text [read $in]
    close $in
    set obs [string first "  OBS" $text]
    set kept [regsub {    LAYER M5 ;\n(     RECT[^\n]*\n)+} [string range $text $obs end] ""]
    if {$kept eq [string range $text $obs end]} {
      error "views: no M5 obstruction in $level.lef"
    }
    set out [open $::env(BUILD_DIR)/$level.top.lef w]
    puts -nonewline $out "[string range $text 0 [expr {$obs - 1}]]$kept"
    close $out
  }
  write_sdc -no_timestamp $::env(BUILD_DIR)/${level}.sdc
}

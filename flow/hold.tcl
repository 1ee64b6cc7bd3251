# HOLD STAGE
# Every level takes the one-corner steps below; the clock step is the
# top's alone.
# With both corners loaded, a session gives the divided AXI4-Lite clock the
# slow corner's latency up to its divider at the fast corner too, and the
# ECO and touchup stages read the function mode only. Sign-off reads one
# corner at a time in each mode, and in route_r5 it found hold misses that
# the flow had not seen: -51.7 ps at FF in shift (s_axil_bready to
# u_axil_regs.bvalid_q/D, 62 endpoints: the tester's inputs count from the
# registers' mean arrival, and the AXI4-Lite registers sit 77 ps after it),
# and -33.0 ps at FF in function (scan_in[0] to u_axil_regs.bvalid_q/SI),
# where the two-corner session read too little setup room to add a cell.
#
# The port registers are set first. In route_r5 the west region's snapshot
# registers came 48 to 91 ps after the registers' mean on the routed
# extraction (limit 47.15 ps), where placement and global-route estimates
# had read them within it: their step buffers stand up to 20 um apart in the
# crowded region. The result registers came 65 ps early.
#
# The stage runs in sessions of one corner each (HOLD_STEP), each on the
# database that make names (HOLD_INPUT), and make routes the changed nets
# after the clock and repair steps (eco/eco_route.tcl). The clock step runs
# on the routed database ahead of the ECO stage, so that the ECO stage's
# delay cells see the port registers' final clocks: run after it, in
# route_r7, the step took the snapshot input's registers 50 to 88 ps
# earlier, and delay cells put in against their late clock then cost
# 12.2 ps of setup. The other steps run after the touchup, whose size-ups
# of input drivers (function mode only) left 41 AXI4-Lite registers short
# of hold in shift mode in route_r7.
#   clock        slow corner, function mode, on the routing stage's
#                database: a group of port registers on one local clock
#                buffer that comes late sheds step buffers ahead of it, one
#                that comes early takes more (hold_clock_placed.odb);
#                run again after the touchup (HOLD_CLOCK_PASS=final), it only
#                adds (hold_final_clock_placed.odb);
#   func, shift  fast corner, one mode: each endpoint under the margin is
#                written to hold_misses_MODE.txt with its slack;
#   repair       slow corner, function mode: each listed endpoint whose
#                setup slack leaves room gets the smallest delay cell that
#                covers its worst miss (hold_placed.odb).
set_thread_count $::env(THREADS)
set build $::env(BUILD_DIR)
set step $::env(HOLD_STEP)
if {![info exists ::env(HOLD_INPUT)]} {
  utl::error FLW 54 "hold: HOLD_INPUT names no database"
}
read_db $build/$::env(HOLD_INPUT)
source flow/corners.tcl
source flow/kept_routing.tcl
source flow/groups.tcl
set block [ord::get_db_block]

set hold_margin 10
# cell, delay at the fast corner into a small load (ps), as in the ECO stage
set hold_cells {
  {HB1xp67_ASAP7_75t_R 17}
  {HB2xp67_ASAP7_75t_R 25}
  {HB3xp67_ASAP7_75t_R 33}
  {HB4xp67_ASAP7_75t_R 41}
}

# One corner and one mode, read as sign-off reads them: the SDC as written,
# with no flow-only settings, on this session's own extraction.
proc read_one_corner {corner sdc} {
  # The sequential libraries as sign-off reads them (flow/hold_lib.py).
  set variable [dict get {slow SS_LIB_FILES fast FF_LIB_FILES} $corner]
  foreach lib $::env($variable) {
    set hold_lib $::env(HOLD_LIB_DIR)/[file tail $lib]
    if {[string match *_SEQ_* [file tail $lib]]} {
      if {![file exists $hold_lib]} {
        utl::error FLW 55 "hold: $hold_lib is missing"
      }
      set lib $hold_lib
    }
    read_liberty $lib
  }
  # The timer takes the extraction only once it is read back as SPEF.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  set spef $::env(BUILD_DIR)/hold_$::step.spef
  write_spef $spef
  read_spef $spef
  # The SDC comes after the wires: its port budgets count from the register
  # nearest the mean clock arrival, chosen as it is read. Read ahead of the
  # SPEF (route_r8), the choice fell on a register whose wired clock came
  # 35 ps after the one that sign-off chooses at FF, and this stage read
  # every input path's hold that much too well (axil_rst_n to
  # u_axil_regs.rst_n_q, scan_in[0] to u_axil_regs.bvalid_q/SI).
  # Its output loads are timed only once the SPEF is read again.
  set ::clock_tree_built 1
  source $::env(CHECKS_TCL)
  read_checked_sdc $sdc
  read_spef $spef
  file delete $spef
}

# Only new cells move, and only the changed nets lose their wires: a full
# global route gives them guides, and every other net takes back its own.
proc legalize_and_keep {block before saved output} {
  remove_fillers
  legalize_changed $block $before -max_displacement {2000 400}
  filler_placement {DECAP*_ASAP7_75t_R FILLER*_ASAP7_75t_R DECAP*_ASAP7_75t_L FILLER*_ASAP7_75t_L DECAP*_ASAP7_75t_SL FILLER*_ASAP7_75t_SL}
  check_placement -verbose
  global_connect
  clear_routing $block
  set_global_routing_layer_adjustment M2-$::env(MAX_LAYER) 0.3
  if {$::env(MAX_LAYER) eq "M7"} {
    set_global_routing_layer_adjustment M6-M7 0.1
  }
  global_route -congestion_iterations 50 -congestion_report_file [file rootname $output]_congestion.rpt
  set rerouted [restore_routing $block $saved]
  utl::report "hold: [llength $rerouted] nets left to route"
  write_db $output
}

# PORT REGISTERS
# As in the tree stage (flow/groups.tcl).

proc mid_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return {}
  }
  return [expr {($early + $late) / 2}]
}

if {$step eq "clock"} {
  set saved [save_routing $block]
  set before [placement_snapshot $block]
  read_one_corner slow $::env(SDC_FUNC)
  set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
  set mean [mean_clock_arrival clk]
  # The limit is 5% of the period; a step buffer with its wires adds about
  # 20 ps at the slow corner.
  set window [expr {0.05 * [get_property [get_clocks clk] period] - 12}]
  set step_delay 20

  # Groups by the local clock buffer that drives them. A register's arrival
  # is taken midway between its early and late arrival, as the mean is and
  # as sign-off measures the port registers; the late arrival alone reads
  # about 36 ps later at SS, and in route_r8 this step then shed 304 step
  # buffers and left two snapshot registers 56 ps before the mean.
  set groups {}
  foreach pin [dict values [port_register_pins]] {
    set arrival [mid_arrival $pin]
    if {![string is double -strict $arrival]} {
      continue
    }
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    dict lappend groups [[$driver getInst] getName] $arrival
  }
  # The pass after the touchup (HOLD_CLOCK_PASS=final) only adds step
  # buffers ahead of early groups: shedding them there would take setup
  # from paths that the touchup has closed, as the step run after the ECO
  # stage did in route_r7. In route_r8 two snapshot registers came 56 ps
  # before the mean at SS once the ECO stage and touchup had run (limit
  # 47.15 ps), where this step, on the routed database ahead of the ECO
  # stage, had left them inside the window.
  set shed_late [expr {![info exists ::env(HOLD_CLOCK_PASS)] || $::env(HOLD_CLOCK_PASS) ne "final"}]
  set clock_name [expr {$shed_late ? "hold_clock" : "hold_final_clock"}]
  set shed 0
  set added 0
  set left {}

  # A clock gate whose port register groups all come early takes step
  # buffers ahead of its own clock pin, one for each 20 ps that its earliest
  # register misses the window by, while its latest stays inside it. Its
  # enable check then gains what its registers gain: in release_r3 the
  # output stage's gate came high in its branch of the tree, its 128
  # res_data registers 80 ps before the mean at sign-off (limit 47.15 ps)
  # and its enable from res_ready 18.4 ps short of setup. Three step
  # buffers ahead of the gate moved them 61 ps later in a timing trial, and
  # the enable check 49 ps better; step buffers ahead of each group's own
  # buffer would have left the enable check as it was.
  set group_count [dict size $groups]
  set gate_ranges {}
  dict for {name arrivals} $groups {
    set inst [$block findInst $name]
    set gate ""
    for {set depth 0} {$depth < 12 && $inst ne "NULL"} {incr depth} {
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set gate [$inst getName]
        break
      }
      if {![string match BUF* $master]} {
        break
      }
      set upper [[[$inst findITerm A] getNet] getFirstOutput]
      set inst [expr {$upper eq "NULL" ? "NULL" : [$upper getInst]}]
    }
    if {$gate eq ""} {
      continue
    }
    set earliest [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}]
    set latest [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
    if {[dict exists $gate_ranges $gate]} {
      lassign [dict get $gate_ranges $gate] names gate_earliest gate_latest
      set earliest [expr {min($earliest, $gate_earliest)}]
      set latest [expr {max($latest, $gate_latest)}]
    } else {
      set names {}
    }
    dict set gate_ranges $gate [list [linsert $names end $name] $earliest $latest]
  }
  set delayed 0
  dict for {gate range} $gate_ranges {
    lassign $range names earliest latest
    if {$earliest >= -$window} {
      continue
    }
    set count [expr {min(int(ceil((-$window - $earliest) / $step_delay)), int(floor(($window - $latest) / $step_delay)))}]
    if {$count < 1} {
      continue
    }
    for {set index 0} {$index < $count} {incr index} {
      set pin [get_pins $gate/CLK]
      insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
        -buffer_cell BUFx2_ASAP7_75t_L -location [pin_xy $pin] -buffer_name clk_step_gate -net_name clk_step_gate_net
    }
    foreach name $names {
      dict unset groups $name
    }
    incr added $count
    incr delayed
    utl::report [format "hold: clock gate %s, %d port register groups at %+.1f to %+.1f ps, %d step buffers ahead of it" \
      $gate [llength $names] $earliest $latest $count]
  }

  dict for {name arrivals} $groups {
    set latest [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
    set earliest [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}]
    if {$latest <= $window && $earliest >= -$window} {
      continue
    }
    # Step buffers are shed only ahead of the local buffers that the tree
    # stage put in (its port buffers in the search), and added ahead of any
    # buffer: in release_r4 the search's early port registers (-38.6 to
    # -48.6 ps at sign-off's mean) sat on the tree builder's own leaves.
    set local [$block findInst $name]
    set on_local [regexp {^clk_(local|early|port)} $name]
    set early_only [expr {$earliest < -$window && $latest <= $window}]
    if {!$on_local && !($early_only && [string match BUF* [[$local getMaster] getName]])} {
      dict set left $name [format "%+.1f to %+.1f ps, not on a local buffer" $earliest $latest]
      continue
    }
    set input [$local findITerm A]
    if {$latest > $window && !$shed_late} {
      dict set left $name [format "%+.1f to %+.1f ps, late, and this pass only adds" $earliest $latest]
      continue
    }
    if {$latest > $window} {
      # Late: the local buffer moves up past as many step buffers as the
      # miss needs, while the group's earliest stays inside the window.
      set count [expr {int(ceil(($latest - $window) / $step_delay))}]
      set count [expr {min($count, int(floor(($earliest + $window) / $step_delay)))}]
      set net [$input getNet]
      set steps {}
      while {[llength $steps] < $count} {
        set driver [[$net getFirstOutput] getInst]
        if {![string match clk_step* [$driver getName]]} {
          break
        }
        lappend steps $driver
        set net [[$driver findITerm A] getNet]
      }
      if {![llength $steps]} {
        dict set left $name [format "%+.1f to %+.1f ps, no step buffer to shed" $earliest $latest]
        continue
      }
      set pin [get_pins [$local getName]/A]
      disconnect_pin [get_nets -of_objects $pin] $pin
      connect_pin [get_nets [$net getName]] $pin
      foreach buffer $steps {
        set output [[$buffer findITerm Y] getNet]
        delete_instance [get_cells [$buffer getName]]
        delete_net [get_nets [$output getName]]
      }
      incr shed [llength $steps]
      utl::report [format "hold: %s %+.1f to %+.1f ps, %d step buffers shed" $name $earliest $latest [llength $steps]]
    } else {
      set count [expr {int(ceil((-$window - $earliest) / $step_delay))}]
      set count [expr {max(1, min($count, int(floor(($window - $latest) / $step_delay))))}]
      for {set index 0} {$index < $count} {incr index} {
        set pin [get_pins [$local getName]/A]
        insert_buffer -net [get_full_name [get_nets -of_objects $pin]] -load_pins $pin \
          -buffer_cell BUFx2_ASAP7_75t_L -location [pin_xy $pin] -buffer_name clk_step_port -net_name clk_step_port_net
      }
      incr added $count
      utl::report [format "hold: %s %+.1f to %+.1f ps, %d step buffers added" $name $earliest $latest $count]
    }
  }
  # A late group without step buffers behind a clock gate (the snapshot
  # input's head registers, 70 to 79 ps late in route_r5) takes the gate's
  # clock one buffer further up the tree for each 18 ps, two at most.
  set gates {}
  dict for {name reason} $left {
    if {![regexp {to \+([\d.]+) ps, no step} $reason -> latest]} {
      continue
    }
    set net [[[$block findInst $name] findITerm A] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
      set driver [[$net getFirstOutput] getInst]
      set master [[$driver getMaster] getName]
      if {[string match ICG* $master]} {
        set excess [expr {$latest - $window}]
        if {![dict exists $gates [$driver getName]] || [dict get $gates [$driver getName]] < $excess} {
          dict set gates [$driver getName] $excess
        }
        dict unset left $name
        break
      }
      if {![string match BUF* $master]} {
        break
      }
      set net [[$driver findITerm A] getNet]
    }
  }
  set raised 0
  dict for {name excess} $gates {
    set levels [expr {min(2, int(ceil($excess / 18.0)))}]
    set net [[[$block findInst $name] findITerm CLK] getNet]
    set moved 0
    while {$moved < $levels} {
      set driver [[$net getFirstOutput] getInst]
      if {![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set net [[$driver findITerm A] getNet]
      incr moved
    }
    if {$moved} {
      set pin [get_pins $name/CLK]
      disconnect_pin [get_nets -of_objects $pin] $pin
      connect_pin [get_nets [$net getName]] $pin
      incr raised
    }
    utl::report [format "hold: clock gate %s, port registers up to %+.1f ps over the window, %d levels up" $name $excess $moved]
  }

  utl::report [format "hold: registers' mean %.1f ps, %d port register groups, %d step buffers shed, %d added, %d clock gates raised, %d delayed" \
                 $mean $group_count $shed $added $raised $delayed]
  dict for {name reason} $left {
    utl::report "hold: left $name ($reason)"
  }
  set arrivals {}
  foreach pin [dict values [port_register_pins]] {
    set arrival [mid_arrival $pin]
    if {[string is double -strict $arrival]} {
      lappend arrivals $arrival
    }
  }
  utl::report [format "hold: port registers now %+.1f to %+.1f ps from the mean, changed nets without their new wires" \
                 [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}] [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]]
  legalize_and_keep $block $before $saved $build/${clock_name}_placed.odb
  exit 0
}

if {$step in {func shift}} {
  read_one_corner fast [dict get [list func $::env(SDC_FUNC) shift $::env(SDC_SHIFT)] $step]
  report_worst_slack -min
  report_tns -min
  # Path ends are read out before any other query (see the ECO stage).
  set misses {}
  foreach path_end [find_timing_paths -path_delay min -sort_by_slack \
                      -group_path_count 100000 -endpoint_path_count 1 -slack_max $hold_margin] {
    lappend misses [list [get_full_name [$path_end pin]] [expr {[$path_end slack] * 1e12}]]
  }
  set out [open $build/hold_misses_$step.txt w]
  foreach miss $misses {
    puts $out [format "%s %.2f" {*}$miss]
  }
  close $out
  utl::report "hold: $step mode, [llength $misses] endpoints under $hold_margin ps at the fast corner"
  exit 0
}

if {$step ne "repair"} {
  utl::error FLW 50 "hold: unknown step $step"
}

# REPAIR
# The wires are copied ahead of extraction, which rewrites them.
set saved [save_routing $block]
set before [placement_snapshot $block]
read_one_corner slow $::env(SDC_FUNC)
set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
report_worst_slack -max
set worst {}
foreach mode {func shift} {
  set file $build/hold_misses_$mode.txt
  if {![file exists $file]} {
    utl::error FLW 51 "hold: $file is missing"
  }
  set handle [open $file]
  foreach line [split [string trim [read $handle]] \n] {
    if {$line eq ""} {
      continue
    }
    if {![regexp {^(\S+) (-?[\d.]+)$} $line -> name slack]} {
      utl::error FLW 52 "hold: unparsed line in $file: $line"
    }
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  close $handle
}

set inserted 0
set skipped {}
dict for {name slack} $worst {
  set pattern [string map {[ \\[ ] \\]} $name]
  set pin [get_pins -quiet $pattern]
  # A partition's bus pin (u_slice1/wr_data[432]) is found by its subscript
  # only unescaped.
  if {![llength $pin]} {
    set pin [get_pins -quiet $name]
  }
  if {[llength $pin] != 1} {
    if {![llength [get_ports -quiet $pattern]]} {
      utl::error FLW 53 "hold: no pin or port $name"
    }
    dict set skipped $name "a port"
    continue
  }
  set need [expr {$hold_margin - $slack}]
  # A miss larger than one cell covers (the reset pins' paths in shift) gets
  # a chain of them, six at most.
  set cells {}
  set covered 0
  while {$covered < $need && [llength $cells] < 6} {
    set choice [lindex $hold_cells end]
    foreach entry $hold_cells {
      if {[lindex $entry 1] >= $need - $covered} {
        set choice $entry
        break
      }
    }
    lappend cells [lindex $choice 0]
    set covered [expr {$covered + [lindex $choice 1]}]
  }
  # A delay cell takes about three times as long at the slow corner
  # (HB4xp67: 127 ps at SS on a snapshot input in route_r7's tree stage).
  set setup [get_property $pin slack_max]
  if {![string is double -strict $setup]} {
    dict set skipped $name "no setup slack"
    continue
  }
  if {$setup < 3 * $covered + 10} {
    # A real miss that the smallest cell covers takes that cell alone,
    # without the margin, where setup allows twice its listed delay and 5 ps:
    # the smallest cell is about twice as slow at SS as at FF
    # (HB1xp67_ASAP7_75t_R, 13 and 26 ps into 1.4 fF at 10 ps of slew, in
    # the kit's Liberty), so 39 ps of setup keeps 13 ps after its SS delay.
    # In release_r4 six snapshot inputs were left at -2.9 ps of hold at the
    # top with 55 to 59 ps of setup, under the 61 ps that the full margin
    # asked; with 10 ps in place of 5, a repair trial on its database still
    # left skid_data_q[499] (-0.6 ps at 39.8 ps of setup).
    lassign [lindex $hold_cells 0] small_cell small_delay
    if {$slack < 0 && $small_delay >= -$slack && $setup >= 2 * $small_delay + 5} {
      set cells [list $small_cell]
    } else {
      dict set skipped $name "setup slack $setup ps"
      continue
    }
  }
  foreach cell $cells {
    insert_buffer -buffer_cell $cell -load_pins $pin -location [pin_xy $pin] \
      -buffer_name hold_top -net_name hold_top_net
  }
  incr inserted [llength $cells]
}
utl::report "hold: [dict size $worst] endpoints listed, $inserted delay cells, [dict size $skipped] left"
dict for {name reason} $skipped {
  utl::report "hold: left $name ($reason)"
}

legalize_and_keep $block $before $saved $build/hold_placed.odb

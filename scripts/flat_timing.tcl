set script [file normalize [info script]]
cd [file dirname [file dirname $script]]

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# INPUTS
# SPEF paths hold the word CORNER, which each session replaces by SS or FF.
set signoff_dir [setting FLAT_SIGNOFF_DIR build/signoff]
set netlists [dict create \
  bre_top [setting FLAT_TOP_NETLIST $signoff_dir/bre_top/layout/final.v] \
  bre_slice [setting FLAT_SLICE_NETLIST $signoff_dir/bre_slice/layout/final.v] \
  bre_search [setting FLAT_SEARCH_NETLIST $signoff_dir/bre_search/layout/final.v]]
set parasitics [dict create \
  bre_top [setting FLAT_TOP_SPEF $signoff_dir/bre_top/parasitics/CORNER.spef] \
  bre_slice [setting FLAT_SLICE_SPEF $signoff_dir/bre_slice/parasitics/CORNER.spef] \
  bre_search [setting FLAT_SEARCH_SPEF $signoff_dir/bre_search/parasitics/CORNER.spef]]
set out_dir [setting FLAT_OUT_DIR build/flat]
# The top's own sign-off sessions, whose effective SDC names the reference
# register of each mode and corner.
set top_timing [setting FLAT_TOP_TIMING [file dirname [file dirname [dict get $netlists bre_top]]]/timing]
set kit_dir [setting PLATFORM_DIR /opt/orfs/flow/platforms/asap7]/lib/NLDM
set lib_dir $out_dir/lib
set corners {SS FF}
set modes {func shift}
set vts {RVT LVT SLVT}
set session_limit [setting FLAT_SESSION_SECONDS 1800]
set parallel [setting FLAT_PARALLEL 3]

proc spef_of {level corner} {
  return [string map [list CORNER $corner] [dict get $::parasitics $level]]
}

if {![info exists ::env(FLAT_SESSION)]} {
  set missing {}
  dict for {level netlist} $netlists {
    if {![file isfile $netlist]} {
      lappend missing "$level netlist $netlist"
    }
    foreach corner $corners {
      if {![file isfile [spef_of $level $corner]]} {
        lappend missing "$level $corner parasitics [spef_of $level $corner]"
      }
    }
  }
  foreach mode $modes {
    foreach corner $corners {
      if {![file isfile $top_timing/$mode/$corner/effective.sdc]} {
        lappend missing "bre_top $mode $corner sign-off constraints $top_timing/$mode/$corner/effective.sdc"
      }
    }
  }
  foreach corner $corners {
    foreach vt $vts {
      if {![file isfile $kit_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib]} {
        lappend missing "kit Liberty asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib"
      }
    }
  }
  if {[llength $missing]} {
    foreach input $missing {
      puts "flat_timing: missing $input"
    }
    puts "flat_timing: FAIL, [llength $missing] inputs missing"
    exit 1
  }

  # CLOCK GATE VIEWS
  # The kit's ICG cells hold their CLK to GCLK arcs under a when condition,
  # and OpenSTA passes no edge through them once case analysis holds ENA or
  # SE at 1. In shift every gated register would go untimed, so the sessions
  # read copies without that condition.
  file mkdir $lib_dir
  foreach corner $corners {
    foreach vt $vts {
      set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
      set handle [open $kit_dir/$name]
      set text [read $handle]
      close $handle
      set count [regsub -all {(timing_type : combinational_(?:rise|fall);\n)\s*when : "\(ENA\) \+ \(!ENA \* SE\)";\n} \
        $text {\1} text]
      if {$count == 0} {
        puts "flat_timing: no clock gate condition found in $name"
        puts "flat_timing: FAIL"
        exit 1
      }
      set handle [open $lib_dir/$name w]
      puts -nonewline $handle $text
      close $handle
    }
  }

  # SESSIONS
  # One corner is loaded in each session, so each mode and corner runs apart.
  proc start_session {} {
    if {![llength $::waiting]} {
      return
    }
    set ::waiting [lassign $::waiting session]
    lassign $session mode corner
    file mkdir $::out_dir/${mode}_$corner
    set log [open $::out_dir/${mode}_$corner/session.log w]
    set ::env(FLAT_SESSION) $session
    set pipe [open |[list timeout $::session_limit [info nameofexecutable] -no_init -no_splash -threads 1 \
      -exit $::script 2>@1]]
    unset ::env(FLAT_SESSION)
    fconfigure $pipe -blocking 0
    fileevent $pipe readable [list session_output $pipe $log $session]
    incr ::running
  }

  proc session_output {pipe log session} {
    puts -nonewline $log [read $pipe]
    if {![eof $pipe]} {
      return
    }
    fconfigure $pipe -blocking 1
    set ::exit_status($session) [expr {[catch {close $pipe}] ? "failed" : "passed"}]
    close $log
    incr ::running -1
    start_session
    if {$::running == 0} {
      set ::all_done 1
    }
  }

  set waiting {}
  foreach mode $modes {
    foreach corner $corners {
      lappend waiting [list $mode $corner]
    }
  }
  set sessions $waiting
  set running 0
  for {set index 0} {$index < $parallel} {incr index} {
    start_session
  }
  vwait all_done

  # TABLE
  puts "flat timing of bre_top with its partitions, from $signoff_dir (ps)"
  set format "%-6s %-6s %10s %13s %6s %10s %13s %6s %12s %14s  %s"
  puts [format $format mode corner "setup WNS" "setup TNS" count "hold WNS" "hold TNS" count unannotated unconstrained result]
  set failures 0
  foreach session $sessions {
    lassign $session mode corner
    set log $out_dir/${mode}_$corner/session.log
    set handle [open $log]
    set text [read $handle]
    close $handle
    if {![regexp -line {^FLAT_RESULT (.*)$} $text -> figures]} {
      puts [format $format $mode $corner - - - - - - - - "FAIL, no result (see $log)"]
      incr failures
      continue
    }
    set result [expr {$exit_status($session) eq "passed" ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} {
      incr failures
    }
    set row [list $mode $corner]
    foreach key {setup_wns setup_tns setup_count hold_wns hold_tns hold_count unannotated unconstrained} {
      lappend row [dict get $figures $key]
    }
    puts [format $format {*}$row $result]
  }

  # WORST ENDPOINTS AND FAILURES
  foreach session $sessions {
    lassign $session mode corner
    set handle [open $out_dir/${mode}_$corner/session.log]
    foreach line [split [read $handle] \n] {
      if {[regexp {^FLAT_WORST (.*)$} $line -> worst]} {
        puts "$mode $corner worst $worst"
      } elseif {[string match "flat_timing *" $line]} {
        puts $line
      }
    }
    close $handle
  }
  puts "worst paths: $out_dir/MODE_CORNER/paths.rpt"
  if {$failures} {
    puts "flat_timing: FAIL in $failures of [llength $sessions] sessions"
    exit 1
  }
  puts "flat_timing: PASS"
  exit 0
}

# ONE MODE AT ONE CORNER
lassign $::env(FLAT_SESSION) mode corner
set report_dir $out_dir/${mode}_$corner
set failures {}

suppress_msg 1212
foreach vt $vts {
  foreach group {AO_%_211120 INVBUF_%_220122 OA_%_211120 SIMPLE_%_211120} {
    read_liberty $kit_dir/asap7sc7p5t_[string map [list % ${vt}_${corner}_nldm] $group].lib.gz
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
# The SRAM has a typical view only. Its doubled derate is in the SDC.
read_liberty $kit_dir/fakeram_256x128.lib

# NETLISTS
foreach level {bre_slice bre_search bre_top} {
  read_verilog [dict get $netlists $level]
}
link_design bre_top

set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == bre_slice"] {get_full_name $cell}]]
set searches [lmap cell [get_cells -filter "ref_name == bre_search"] {get_full_name $cell}]
if {[llength $slices] != 4 || [llength $searches] != 1} {
  puts "flat_timing: bre_top holds slices {$slices} and searches {$searches}, not 4 and 1"
  exit 1
}

# PARASITICS
# The mirrored slices share the master's parasitics, since mirroring
# changes no wire length.
sta::redirect_string_begin
read_spef [spef_of bre_top $corner]
foreach instance $slices {
  read_spef -path $instance [spef_of bre_slice $corner]
}
read_spef -path $searches [spef_of bre_search $corner]
set spef_log [sta::redirect_string_end]
set spef_warnings [regexp -all -inline -line {^Warning.*$} $spef_log]
puts $spef_log
if {[llength $spef_warnings]} {
  lappend failures "[llength $spef_warnings] warnings while reading SPEF"
}

# ANNOTATION
# Drivers of nets that nothing reads (unused port bits, inverters left on a
# scan flop's spare output) carry no parasitics and load nothing, so only
# loaded nets are counted.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  if {[llength [get_pins -quiet $name]]} {
    set net [get_nets -quiet -of_objects [get_pins $name]]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    lappend failures "annotation report names $name, which is not in the design"
    continue
  }
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}
set owners {}
foreach name $unannotated {
  set owner [lindex [split $name /] 0]
  dict lappend owners [expr {$owner in [concat $slices $searches] ? $owner : "bre_top"}] $name
}
dict for {owner names} $owners {
  lappend failures "[llength $names] loaded nets of $owner have no or partial parasitics, first [lindex $names 0]"
}

# CONSTRAINTS
# The top's port delays count from the register nearest the mean clock
# arrival of the top's own registers. In this session the partitions'
# registers would join that mean and move the reference (route_r9 read
# s_axil_araddr[4] 1.3 ps short of hold at FF in shift), so each clock takes
# the register that the top's sign-off chose in the same mode and corner.
set handle [open $top_timing/$mode/$corner/effective.sdc]
set references {}
foreach line [split [read $handle] \n] {
  if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
    dict set references $clock $pin {}
  }
}
close $handle
set handle [open constraints/bre_top_$mode.sdc]
set sdc [read $handle]
close $handle
foreach call [lsort -unique [regexp -all -inline {\[at_mean_arrival \S+\]} $sdc]] {
  regexp {\[at_mean_arrival (\S+)\]} $call -> clock
  if {![dict exists $references $clock] || [dict size [dict get $references $clock]] != 1} {
    puts "flat_timing: the top's $mode $corner sign-off names no single reference register for $clock"
    exit 1
  }
  set pin [dict keys [dict get $references $clock]]
  set sdc [string map [list $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"] $sdc]
  puts "reference register of $clock: $pin"
}
set handle [open $report_dir/bre_top_$mode.sdc w]
puts -nonewline $handle $sdc
close $handle
set ::clock_tree_built 1
source $report_dir/bre_top_$mode.sdc

# UNTIMED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose -no_clock -unconstrained_endpoints
set setup_log [sta::redirect_string_end]
puts $setup_log
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoints?} $setup_log -> unconstrained
set unclocked 0
regexp {There (?:is|are) (\d+) unclocked register/latch pins?} $setup_log -> unclocked
if {$unconstrained > 0} {
  lappend failures "$unconstrained unconstrained endpoints"
}
if {$unclocked > 0} {
  lappend failures "$unclocked register clock pins without a clock"
}

# SLACK
set figures [dict create \
  setup_wns [format %.1f [worst_slack -max]] \
  setup_tns [format %.1f [total_negative_slack -max]] \
  setup_count [sta::endpoint_violation_count max] \
  hold_wns [format %.1f [worst_slack -min]] \
  hold_tns [format %.1f [total_negative_slack -min]] \
  hold_count [sta::endpoint_violation_count min] \
  unannotated [llength $unannotated] \
  unconstrained [expr {$unconstrained + $unclocked}]]
if {[dict get $figures setup_wns] < 0} {
  lappend failures "setup slack [dict get $figures setup_wns] ps"
}
if {[dict get $figures hold_wns] < 0} {
  lappend failures "hold slack [dict get $figures hold_wns] ps"
}

# WORST PATHS
set paths $report_dir/paths.rpt
report_checks -path_delay max -group_path_count 20 -format end > $paths
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -group_path_count 20 -format end >> $paths
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay max -group_path_count 5 -format end

foreach side {max min} check {setup hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {[llength $ends]} {
    set end [lindex $ends 0]
    puts [format "FLAT_WORST %-5s %8.1f  %s" $check [get_property $end slack] [get_full_name [get_property $end endpoint]]]
  }
}
puts "FLAT_RESULT $figures"
foreach failure $failures {
  puts "flat_timing $mode $corner: $failure"
}
exit [expr {[llength $failures] > 0}]

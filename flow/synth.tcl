yosys -import

set level $::env(LEVEL)
set out $::env(OUT_DIR)
set kit $::env(KIT_DIR)
set platform $::env(PLATFORM_DIR)
set threads $::env(THREADS)
set rtl_files $::env(RTL_FILES)
set period 943

# LIBERTY

# LVT comes first, so flops, tie cells and the buffers named below are LVT.
set vt_tags {L R}
set cell_libs {}
foreach tag $vt_tags {
    foreach group {INVBUF SIMPLE AO OA} {
        lappend cell_libs [lindex [glob $kit/asap7sc7p5t_${group}_${tag}VT_SS_*.lib] 0]
    }
    lappend cell_libs [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_SS_*.lib] 0]
}
set seq_lib [lindex [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_[lindex $vt_tags 0]VT_SS_*.lib] 0]
set ram_lib $platform/lib/NLDM/fakeram_256x128.lib

foreach lib $cell_libs {
    read_liberty -lib $lib
}
read_liberty -lib $ram_lib

# ELABORATION

# The top sees the partitions as hardened blocks.
set partitions {bre_slice bre_search}
set slang_args [list --top $level -j $threads]
if {$level eq "bre_top"} {
    foreach partition $partitions {
        lappend slang_args --blackboxed-module $partition
    }

    # The beat banks stay modules of their own, so the floorplan can keep
    # each beside its slice's beat pins.
    lappend slang_args --keep-hierarchy
}
foreach setting [split [expr {[info exists ::env(PARAMS)] ? $::env(PARAMS) : ""}]] {
    if {$setting ne ""} {
        lappend slang_args -G $setting
    }
}
read_slang {*}$slang_args {*}$rtl_files

hierarchy -check -top $level

# Assertions are for simulation only.
chformal -remove

# Slang copies the local parameters of a black box onto its instances. Drop
# them, so the netlist instantiates the hardened blocks plainly.
if {$level eq "bre_top"} {
    set partition_cells [lmap partition $partitions {string cat t: $partition}]
    dump -o $out/partition_cells.il {*}$partition_cells
    set handle [open $out/partition_cells.il]
    set names {}
    foreach {line name} [regexp -all -inline -line {^\s+parameter \\(\S+)} [read $handle]] {
        lappend names $name
    }
    close $handle
    foreach name [lsort -unique $names] {
        setparam -unset $name {*}$partition_cells
    }
}

# GENERIC SYNTHESIS

synth -top $level -flatten -booth -run :fine
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/kogge-stone.v
opt -fast
opt_clean -purge

# CLOCK GATES

# SE is tied low here and taken to scan_en by the scan step. Groups under
# 80 flops keep their enable mux. The slice's 72-flop groups sat behind the
# lanes' own clock gates, two subtrees deep, and the tree builder left them
# 330 ps after the ungated flops at SS. The pass takes no selection.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 80

# FLOPS

splitnets
yosys rename -wire t:*DFF*
dfflibmap -liberty $seq_lib -dont_use *DFFHQx4* -dont_use *DFFLQx4* -dont_use *ASRH* -dont_use SDF* -dont_use ICG*
opt -fast

# LOGIC MAPPING

# ABC sees only the logic between flops, so its target leaves out the setup
# uncertainty, the flop's clock-to-output and setup, and the 5% late derate.
set abc_delay [expr {round($period - 30 - 63 - 23 - 0.05 * $period)}]
if {[info exists ::env(ABC_DELAY)] && $::env(ABC_DELAY) ne ""} {
    set abc_delay $::env(ABC_DELAY)
}

set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_[lindex $vt_tags 0]"
puts $handle "set_load 3.898"
close $handle

# The stock script's area rewriting (dc2) folds the Kogge-Stone carry trees
# back into ripple chains, which cost a slice lane 110 ps after placement.
# Our script maps the structure as techmap built it.
set abc_script [file normalize flow/abc.script]
if {[info exists ::env(ABC_SCRIPT)] && $::env(ABC_SCRIPT) ne ""} {
    set abc_script $::env(ABC_SCRIPT)
}
set abc_args [list -D $abc_delay -constr $constraints -script $abc_script]
foreach lib $cell_libs {
    lappend abc_args -liberty $lib
}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DHL* DLL* *ASRH*} {
    lappend abc_args -dont_use $pattern
}
abc {*}$abc_args
opt_clean -purge

# NETLIST CLEAN-UP

set tag [lindex $vt_tags 0]
setundef -zero
hilomap -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
splitnets
insbuf -buf BUFx2_ASAP7_75t_$tag A Y
opt_clean -purge
check -assert -mapped

# REPORTS

set stat_args {}
foreach lib $cell_libs {
    lappend stat_args -liberty $lib
}
tee -q -o $out/synth_stat.txt stat {*}$stat_args -liberty $ram_lib

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

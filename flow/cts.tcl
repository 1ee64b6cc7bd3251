set_thread_count $::env(THREADS)
read_db $::env(BUILD_DIR)/placed.odb
source flow/corners.tcl
read_repair_corners

set block [ord::get_db_block]
set level $::env(LEVEL)

# CONSTRAINTS
source $::env(CHECKS_TCL)
read_checked_sdc $::env(SDC_FUNC)

# The platform estimates clock wires at 51 ohm/um, while the tree runs on M4
# and M5 at about 19.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-$::env(MAX_LAYER) -clock M4-$::env(MAX_LAYER)
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# The HB delay cells are freed for hold repair at the SRAM inputs, which need
# about 50 ps more than a flop gives.
unset_dont_use {HB*xp67_ASAP7_75t_*}

# CLOCK TREE
# LVT buffers give the tree the same threshold as the flops. In a partition,
# the SRAMs otherwise got a tree of their own, which clocked them 120 ps after
# the registers that write them at the fast corner. Without insertion delays
# they are clustered with the registers beside their clock pins. The top
# keeps them, because it balances against the partitions' insertion delay.
set tree_options {}
if {$level ne "bre_top"} {
  lappend tree_options -no_insertion_delay
}
clock_tree_synthesis {*}$tree_options \
  -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 40 \
  -apply_ndr none \
  -dont_use_dummy_load

# TREE REPAIR
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets
detailed_placement

# TIMING REPAIR
# The SDC is read again now that the tree is built, so port budgets count
# from the mean clock arrival. scan_en is left free so that repair also sees
# the shift paths into SI and their hold.
set ::clock_tree_built 1
read_checked_sdc $::env(SDC_FUNC)
unset_case_analysis [get_ports scan_en]
if {$level eq "bre_top"} {
  unset_case_analysis [get_ports test_mode]
}
estimate_parasitics -placement
report_clock_skew -setup -scenes slow
report_clock_skew -hold -scenes fast
report_checks -path_delay min -scenes fast -group_path_count 3 -format full_clock_expanded
repair_design
repair_timing -setup -setup_margin 10 -repair_tns 100

# Hold repair may not cost setup. With setup violations allowed, delay cells
# for the SRAM address hold went onto flop outputs that also feed the lanes'
# operand muxes and cost those paths 240 ps.
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
repair_timing -setup -setup_margin 10 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORT
estimate_parasitics -placement
# Setup is worst at the slow corner and hold at the fast one.
report_worst_slack -max
report_worst_slack -min
report_clock_skew
report_tns

global_connect
check_supplies
write_db $::env(BUILD_DIR)/cts.odb

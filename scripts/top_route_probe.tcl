# Global route of the placed top with the unstitched scan tie left out, to
# see the congestion of the buses alone. Nothing is written back.
read_db build/bre_top/placed.odb
set block [ord::get_db_block]
set net [$block findNet scan_tie_lo]
if {$net ne "NULL"} {
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
}

read_liberty build/lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib
source /opt/orfs/flow/platforms/asap7/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.3
global_route -allow_congestion -verbose -congestion_iterations 10 \
  -congestion_report_file build/bre_top/probe_congestion.rpt
exit

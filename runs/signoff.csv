name,figure,value
bre_search,bench_snapshot_cycles,529
bre_search,bench_steady_end_ns,31983.7
bre_search,bench_steady_start_ns,4048.3
bre_search,cell_area_um2,3488.94
bre_search,core_area_um2,19035.6
bre_search,die_area_um2,20133
bre_search,excepted_endpoints,0
bre_search,exceptions,1
bre_search,hold_slack_ns,-0.02264
bre_search,period_ns,0.943
bre_search,power_mw,15.2924
bre_search,setup_slack_ns,0.028445
bre_search,synth_cells,14542
bre_search,timed_endpoints,18782
bre_search,wire_length_um,202526
bre_slice,bench_snapshot_cycles,529
bre_slice,bench_steady_end_ns,31983.7
bre_slice,bench_steady_start_ns,4048.3
bre_slice,cell_area_um2,2906.25
bre_slice,core_area_um2,17020.1
bre_slice,die_area_um2,18050.3
bre_slice,excepted_endpoints,0
bre_slice,exceptions,1
bre_slice,hold_slack_ns,-0.003076
bre_slice,period_ns,0.943
bre_slice,power_mw,22.5118
bre_slice,setup_slack_ns,0.008685
bre_slice,synth_cells,17298
bre_slice,timed_endpoints,9852
bre_slice,wire_length_um,200395

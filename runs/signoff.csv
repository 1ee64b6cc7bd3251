name,figure,value
bre_search,bench_snapshot_cycles,529
bre_search,bench_steady_end_ns,31984.7
bre_search,bench_steady_start_ns,4049.2
bre_search,cell_area_um2,3702.96
bre_search,core_area_um2,18934.9
bre_search,die_area_um2,20039.7
bre_search,excepted_endpoints,0
bre_search,exceptions,1
bre_search,hold_slack_ns,0.004781
bre_search,period_ns,0.943
bre_search,power_mw,16.6013
bre_search,setup_slack_ns,0.04231
bre_search,synth_cells,14542
bre_search,timed_endpoints,18782
bre_search,wire_length_um,205864
bre_search-revb,bench_snapshot_cycles,529
bre_search-revb,bench_steady_end_ns,31984.7
bre_search-revb,bench_steady_start_ns,4049.2
bre_search-revb,cell_area_um2,3716.46
bre_search-revb,core_area_um2,18934.9
bre_search-revb,die_area_um2,20039.7
bre_search-revb,excepted_endpoints,0
bre_search-revb,exceptions,1
bre_search-revb,hold_slack_ns,0.010916
bre_search-revb,period_ns,0.943
bre_search-revb,power_mw,16.6145
bre_search-revb,setup_slack_ns,0.020192
bre_search-revb,synth_cells,14830
bre_search-revb,timed_endpoints,19322
bre_search-revb,wire_length_um,207901
bre_slice,bench_snapshot_cycles,529
bre_slice,bench_steady_end_ns,31984.7
bre_slice,bench_steady_start_ns,4049.2
bre_slice,cell_area_um2,3038.14
bre_slice,core_area_um2,17020.1
bre_slice,die_area_um2,18057.7
bre_slice,excepted_endpoints,0
bre_slice,exceptions,1
bre_slice,hold_slack_ns,0.014558
bre_slice,period_ns,0.943
bre_slice,power_mw,23.0099
bre_slice,setup_slack_ns,0.016766
bre_slice,synth_cells,17076
bre_slice,timed_endpoints,9852
bre_slice,wire_length_um,189560
bre_slice-revb,bench_snapshot_cycles,529
bre_slice-revb,bench_steady_end_ns,31984.7
bre_slice-revb,bench_steady_start_ns,4049.2
bre_slice-revb,cell_area_um2,3050.44
bre_slice-revb,core_area_um2,17020.1
bre_slice-revb,die_area_um2,18057.7
bre_slice-revb,excepted_endpoints,0
bre_slice-revb,exceptions,1
bre_slice-revb,hold_slack_ns,0.014558
bre_slice-revb,period_ns,0.943
bre_slice-revb,power_mw,23.0372
bre_slice-revb,setup_slack_ns,0.016554
bre_slice-revb,synth_cells,17200
bre_slice-revb,timed_endpoints,9852
bre_slice-revb,wire_length_um,190700
bre_top,bench_snapshot_cycles,529
bre_top,bench_steady_end_ns,31984.7
bre_top,bench_steady_start_ns,4049.2
bre_top,cell_area_um2,4672.13
bre_top,core_area_um2,101465
bre_top,die_area_um2,105360
bre_top,excepted_endpoints,8
bre_top,exceptions,6
bre_top,hold_slack_ns,0.006026
bre_top,max_delays_ns,0.943
bre_top,period_ns,0.943
bre_top,power_mw,127.255
bre_top,setup_slack_ns,0.01067
bre_top,synth_cells,12409
bre_top,timed_endpoints,27209
bre_top,wire_length_um,687312
bre_top-revb,bench_snapshot_cycles,529
bre_top-revb,bench_steady_end_ns,31984.7
bre_top-revb,bench_steady_start_ns,4049.2
bre_top-revb,cell_area_um2,4673.37
bre_top-revb,core_area_um2,101465
bre_top-revb,die_area_um2,105360
bre_top-revb,excepted_endpoints,8
bre_top-revb,exceptions,6
bre_top-revb,hold_slack_ns,0.010041
bre_top-revb,max_delays_ns,0.943
bre_top-revb,period_ns,0.943
bre_top-revb,power_mw,127.397
bre_top-revb,setup_slack_ns,0.004862
bre_top-revb,synth_cells,12409
bre_top-revb,timed_endpoints,27209
bre_top-revb,wire_length_um,687348

name,figure,value
nrm_lane,bench_backtoback_bytes_per_cycle,31.293
nrm_lane,bench_cycles,6047
nrm_lane,bench_list_bytes_per_cycle,32
nrm_lane,bench_runend_bytes_per_cycle,32
nrm_lane,bench_stream_end_ns,4175.5
nrm_lane,bench_stream_start_ns,107.4
nrm_lane,cell_area_um2,4458.29
nrm_lane,core_area_um2,11701.7
nrm_lane,die_area_um2,12371.9
nrm_lane,excepted_endpoints,12408
nrm_lane,exceptions,11
nrm_lane,hold_slack_ns,0.009209
nrm_lane,max_delays_ns,20.3125
nrm_lane,period_ns,0.9375
nrm_lane,power_mw,30.1442
nrm_lane,setup_slack_ns,0.018992
nrm_lane,synth_cells,22266
nrm_lane,timed_endpoints,31112
nrm_lane,wire_length_um,190141
nrm_search,bench_backtoback_bytes_per_cycle,31.293
nrm_search,bench_cycles,6047
nrm_search,bench_list_bytes_per_cycle,32
nrm_search,bench_runend_bytes_per_cycle,32
nrm_search,bench_stream_end_ns,4175.5
nrm_search,bench_stream_start_ns,107.4
nrm_search,cell_area_um2,4809.33
nrm_search,core_area_um2,20275.1
nrm_search,die_area_um2,21162.9
nrm_search,excepted_endpoints,9472
nrm_search,exceptions,11
nrm_search,hold_slack_ns,0.004404
nrm_search,max_delays_ns,20.3125
nrm_search,period_ns,0.9375
nrm_search,power_mw,48.3339
nrm_search,setup_slack_ns,0.004662
nrm_search,synth_cells,31402
nrm_search,timed_endpoints,25214
nrm_search,wire_length_um,268050
nrm_top,bench_backtoback_bytes_per_cycle,31.293
nrm_top,bench_cycles,6047
nrm_top,bench_list_bytes_per_cycle,32
nrm_top,bench_runend_bytes_per_cycle,32
nrm_top,bench_stream_end_ns,4175.5
nrm_top,bench_stream_start_ns,107.4
nrm_top,cell_area_um2,9946.67
nrm_top,core_area_um2,105373
nrm_top,die_area_um2,106787
nrm_top,excepted_endpoints,26086
nrm_top,exceptions,19
nrm_top,hold_slack_ns,0.002504
nrm_top,max_delays_ns,20.3125
nrm_top,period_ns,0.9375
nrm_top,power_mw,199.545
nrm_top,setup_slack_ns,0.009924
nrm_top,synth_cells,45759
nrm_top,timed_endpoints,67891
nrm_top,wire_length_um,897404

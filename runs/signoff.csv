name,figure,value
bmm_chan,bench_checker_slices,24
bmm_chan,bench_point_cycles,768
bmm_chan,bench_sweep_end_ns,6597
bmm_chan,bench_sweep_start_ns,816
bmm_chan,cell_area_um2,4672.9
bmm_chan,core_area_um2,10085
bmm_chan,die_area_um2,10326.8
bmm_chan,excepted_endpoints,458
bmm_chan,exceptions,9
bmm_chan,hold_slack_ns,0.00089
bmm_chan,max_delays_ns,10.941
bmm_chan,period_ns,0.941
bmm_chan,point_throughput,18432
bmm_chan,power_mw,29.5566
bmm_chan,setup_slack_ns,0.00966
bmm_chan,synth_cells,24652
bmm_chan,timed_endpoints,47062
bmm_chan,wire_length_um,189132
bmm_top,bench_checker_slices,24
bmm_top,bench_point_cycles,768
bmm_top,bench_release_cycles,6
bmm_top,cell_area_um2,2985.74
bmm_top,core_area_um2,107241
bmm_top,die_area_um2,108801
bmm_top,excepted_endpoints,454
bmm_top,exceptions,11
bmm_top,hold_slack_ns,0.007118
bmm_top,max_delays_ns,10.941
bmm_top,period_ns,0.941
bmm_top,point_throughput,18432
bmm_top,power_mw,250.418
bmm_top,setup_slack_ns,0.00552
bmm_top,synth_cells,20610
bmm_top,timed_endpoints,47143
bmm_top,wire_length_um,223338

name,figure,value
encoder,bench_cycles,54944
encoder,bench_pixels_per_cycle,10.74
encoder,bench_power_end_ns,55268.5
encoder,bench_power_start_ns,324.5
encoder,bench_workload_end_ns,55268.5
encoder,bench_workload_start_ns,324.5
encoder,cell_area_um2,6796.8
encoder,core_area_um2,225887
encoder,die_area_um2,227962
encoder,excepted_endpoints,2017
encoder,exceptions,11
encoder,hold_slack_ns,0.00314
encoder,max_delays_ns,1
encoder,period_ns,1
encoder,power_mw,379.46
encoder,setup_slack_ns,0.004104
encoder,synth_cells,23758
encoder,timed_endpoints,76808
encoder,wire_length_um,906468
engine,bench_power_end_ns,28668.5
engine,bench_power_start_ns,2919.5
engine,bench_tile_cycles,2574.9
engine,cell_area_um2,4962.75
engine,core_area_um2,18074.2
engine,die_area_um2,18645.5
engine,excepted_endpoints,0
engine,exceptions,6
engine,hold_slack_ns,0.003986
engine,period_ns,1
engine,power_mw,43.6634
engine,setup_slack_ns,0.013589
engine,synth_cells,30522
engine,timed_endpoints,50284
engine,wire_length_um,229074

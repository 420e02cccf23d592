name,figure,value
puffin_ptr,bench_cycles,84684
puffin_ptr,bench_cycles_per_pixel,39.8
puffin_ptr,bench_march_lanes,1
puffin_ptr,bench_workload_end_ns,702326
puffin_ptr,bench_workload_start_ns,362715
puffin_ptr,cell_area_um2,975253
puffin_ptr,core_area_um2,3.2943e+06
puffin_ptr,die_area_um2,3.47723e+06
puffin_ptr,die_aspect_ratio,1.6
puffin_ptr,excepted_endpoints,4690
puffin_ptr,exceptions,16
puffin_ptr,hold_slack_ns,0.025046
puffin_ptr,lane_cycles_per_pixel,39.8
puffin_ptr,max_delays_ns,8.333
puffin_ptr,period_ns,8.333
puffin_ptr,power_mw,65.3663
puffin_ptr,setup_slack_ns,0.067766
puffin_ptr,synth_cells,39436
puffin_ptr,timed_endpoints,36574
puffin_ptr,wire_length_um,2.97559e+06
puffin_ptr_revb,bench_cycles,84684
puffin_ptr_revb,bench_cycles_per_pixel,39.8
puffin_ptr_revb,bench_march_lanes,1
puffin_ptr_revb,bench_workload_end_ns,702326
puffin_ptr_revb,bench_workload_start_ns,362715
puffin_ptr_revb,cell_area_um2,975236
puffin_ptr_revb,core_area_um2,3.2943e+06
puffin_ptr_revb,die_area_um2,3.47723e+06
puffin_ptr_revb,die_aspect_ratio,1.6
puffin_ptr_revb,excepted_endpoints,4690
puffin_ptr_revb,exceptions,16
puffin_ptr_revb,hold_slack_ns,0.025046
puffin_ptr_revb,lane_cycles_per_pixel,39.8
puffin_ptr_revb,max_delays_ns,8.333
puffin_ptr_revb,period_ns,8.333
puffin_ptr_revb,power_mw,65.368
puffin_ptr_revb,setup_slack_ns,0.067766
puffin_ptr_revb,synth_cells,39436
puffin_ptr_revb,timed_endpoints,36574
puffin_ptr_revb,wire_length_um,2.97674e+06

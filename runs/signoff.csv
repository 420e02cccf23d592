name,figure,value
puffin_ptr,bench_cycles,84679
puffin_ptr,bench_cycles_per_pixel,39.8
puffin_ptr,bench_march_lanes,1
puffin_ptr,bench_workload_end_ns,702284
puffin_ptr,bench_workload_start_ns,362673
puffin_ptr,cell_area_um2,1.03925e+06
puffin_ptr,core_area_um2,3.2943e+06
puffin_ptr,die_area_um2,3.43194e+06
puffin_ptr,excepted_endpoints,6352
puffin_ptr,exceptions,16
puffin_ptr,hold_slack_ns,0.084
puffin_ptr,lane_cycles_per_pixel,39.8
puffin_ptr,max_delays_ns,8.333
puffin_ptr,period_ns,8.333
puffin_ptr,power_mw,88.5354
puffin_ptr,setup_slack_ns,-0.327877
puffin_ptr,synth_cells,48747
puffin_ptr,timed_endpoints,36058
puffin_ptr,wire_length_um,3.06074e+06

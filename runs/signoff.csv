name,figure,value
rop_slice,bench_idle_end_ns,2819
rop_slice,bench_idle_start_ns,2348
rop_slice,bench_latency_cycles,12
rop_slice,bench_samples_per_cycle,14.78
rop_slice,bench_sustained_end_ns,2048
rop_slice,bench_sustained_start_ns,642
rop_slice,bench_writeout_cycles,303
rop_slice,cell_area_um2,4696.2
rop_slice,core_area_um2,10548.5
rop_slice,die_area_um2,11006.8
rop_slice,excepted_endpoints,0
rop_slice,exceptions,4
rop_slice,hold_slack_ns,0.00635
rop_slice,period_ns,0.943
rop_slice,power_mw,23.4347
rop_slice,setup_slack_ns,0.011183
rop_slice,synth_cells,31609
rop_slice,timed_endpoints,15832
rop_slice,wire_length_um,170170
rop_top,bench_idle_end_ns,2819
rop_top,bench_idle_start_ns,2348
rop_top,bench_latency_cycles,12
rop_top,bench_samples_per_cycle,14.78
rop_top,bench_sustained_end_ns,2048
rop_top,bench_sustained_start_ns,642
rop_top,bench_writeout_cycles,303
rop_top,cell_area_um2,4508.35
rop_top,core_area_um2,121566
rop_top,die_area_um2,123247
rop_top,excepted_endpoints,5062
rop_top,exceptions,10
rop_top,hold_slack_ns,0.002116
rop_top,max_delays_ns,10.943
rop_top,period_ns,0.943
rop_top,power_mw,199.989
rop_top,setup_slack_ns,0.012244
rop_top,synth_cells,20265
rop_top,timed_endpoints,25184
rop_top,wire_length_um,548356

name,figure,value
bvhb,bench_chunk_cycles,3613
bvhb,bench_latency_cycles,3101
bvhb,bench_latency_spread_cycles,0
bvhb,cell_area_um2,8504.51
bvhb,core_area_um2,25719.1
bvhb,die_area_um2,26458.6
bvhb,excepted_endpoints,192
bvhb,exceptions,12
bvhb,hold_slack_ns,0.009129
bvhb,latency_across_runs_cycles,0
bvhb,max_delays_ns,0.909
bvhb,period_ns,0.909
bvhb,power_mw,81.9756
bvhb,setup_slack_ns,0.02402
bvhb,synth_cells,44448
bvhb,timed_endpoints,53490
bvhb,wire_length_um,354759

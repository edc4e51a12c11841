name,figure,value
bvhb,bench_chunk_cycles,4453
bvhb,bench_latency_cycles,3941
bvhb,bench_latency_spread_cycles,0
bvhb,cell_area_um2,6337.63
bvhb,core_area_um2,21768.6
bvhb,die_area_um2,22449.6
bvhb,excepted_endpoints,192
bvhb,exceptions,12
bvhb,hold_slack_ns,0.009543
bvhb,latency_across_runs_cycles,0
bvhb,max_delays_ns,0.909
bvhb,period_ns,0.909
bvhb,power_mw,77.1066
bvhb,setup_slack_ns,0.019739
bvhb,synth_cells,33367
bvhb,timed_endpoints,39462
bvhb,wire_length_um,270524

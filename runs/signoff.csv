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
bvhb_1200,bench_chunk_cycles,3613
bvhb_1200,bench_latency_cycles,3101
bvhb_1200,bench_latency_spread_cycles,0
bvhb_1200,cell_area_um2,8743.12
bvhb_1200,core_area_um2,25719.1
bvhb_1200,die_area_um2,26458.6
bvhb_1200,excepted_endpoints,192
bvhb_1200,exceptions,12
bvhb_1200,hold_slack_ns,0.013194
bvhb_1200,latency_across_runs_cycles,0
bvhb_1200,max_delays_ns,0.833
bvhb_1200,period_ns,0.833
bvhb_1200,power_mw,89.8729
bvhb_1200,setup_slack_ns,0.030513
bvhb_1200,synth_cells,45058
bvhb_1200,timed_endpoints,53490
bvhb_1200,wire_length_um,350939
bvhb_512,bench_chunk_cycles,1801
bvhb_512,bench_latency_cycles,1545
bvhb_512,bench_latency_spread_cycles,0
bvhb_512,cell_area_um2,7935.18
bvhb_512,core_area_um2,21723
bvhb_512,die_area_um2,22404.2
bvhb_512,die_aspect,2
bvhb_512,excepted_endpoints,256
bvhb_512,exceptions,12
bvhb_512,hold_slack_ns,0.010509
bvhb_512,latency_across_runs_cycles,0
bvhb_512,logic_power_mw,9.25926
bvhb_512,max_delays_ns,0.909
bvhb_512,period_ns,0.909
bvhb_512,power_mw,48.4192
bvhb_512,setup_slack_ns,0.043399
bvhb_512,synth_cells,38711
bvhb_512,timed_endpoints,51448
bvhb_512,wire_length_um,320051
bvhb_compact,bench_chunk_cycles,3613
bvhb_compact,bench_latency_cycles,3101
bvhb_compact,bench_latency_spread_cycles,0
bvhb_compact,cell_area_um2,8638.37
bvhb_compact,core_area_um2,21767.8
bvhb_compact,die_area_um2,22449.9
bvhb_compact,excepted_endpoints,192
bvhb_compact,exceptions,12
bvhb_compact,hold_slack_ns,0.010255
bvhb_compact,latency_across_runs_cycles,0
bvhb_compact,max_delays_ns,0.909
bvhb_compact,period_ns,0.909
bvhb_compact,power_mw,82.6155
bvhb_compact,setup_slack_ns,0.05183
bvhb_compact,synth_cells,44448
bvhb_compact,timed_endpoints,53490
bvhb_compact,wire_length_um,379066
bvhb_eco,bench_chunk_cycles,3613
bvhb_eco,bench_latency_cycles,3101
bvhb_eco,bench_latency_spread_cycles,0
bvhb_eco,cell_area_um2,8555.51
bvhb_eco,core_area_um2,25719.1
bvhb_eco,die_area_um2,26458.6
bvhb_eco,excepted_endpoints,192
bvhb_eco,exceptions,12
bvhb_eco,hold_slack_ns,0.012806
bvhb_eco,latency_across_runs_cycles,0
bvhb_eco,max_delays_ns,0.909
bvhb_eco,period_ns,0.909
bvhb_eco,power_mw,82.1323
bvhb_eco,setup_slack_ns,0.020466
bvhb_eco,synth_cells,44448
bvhb_eco,timed_endpoints,53490
bvhb_eco,wire_length_um,355122
bvhb_revb,bench_chunk_cycles,3613
bvhb_revb,bench_latency_cycles,3101
bvhb_revb,bench_latency_spread_cycles,0
bvhb_revb,cell_area_um2,8684.84
bvhb_revb,core_area_um2,25719.1
bvhb_revb,die_area_um2,26458.6
bvhb_revb,excepted_endpoints,256
bvhb_revb,exceptions,12
bvhb_revb,hold_slack_ns,0.012806
bvhb_revb,latency_across_runs_cycles,0
bvhb_revb,max_delays_ns,0.909
bvhb_revb,period_ns,0.909
bvhb_revb,power_mw,82.2981
bvhb_revb,setup_slack_ns,0.016365
bvhb_revb,synth_cells,44967
bvhb_revb,timed_endpoints,53700
bvhb_revb,wire_length_um,359529
bvhb_revc,bench_chunk_cycles,3613
bvhb_revc,bench_latency_cycles,3101
bvhb_revc,bench_latency_spread_cycles,0
bvhb_revc,cell_area_um2,8684.84
bvhb_revc,core_area_um2,25719.1
bvhb_revc,die_area_um2,26458.6
bvhb_revc,excepted_endpoints,256
bvhb_revc,exceptions,12
bvhb_revc,hold_slack_ns,0.012806
bvhb_revc,latency_across_runs_cycles,0
bvhb_revc,max_delays_ns,0.909
bvhb_revc,period_ns,0.909
bvhb_revc,power_mw,82.2984
bvhb_revc,setup_slack_ns,0.016365
bvhb_revc,synth_cells,44689
bvhb_revc,timed_endpoints,53700
bvhb_revc,wire_length_um,359733
bvhb_revd,bench_chunk_cycles,3613
bvhb_revd,bench_latency_cycles,3101
bvhb_revd,bench_latency_spread_cycles,0
bvhb_revd,cell_area_um2,8279.66
bvhb_revd,core_area_um2,25719.1
bvhb_revd,die_area_um2,26458.6
bvhb_revd,excepted_endpoints,256
bvhb_revd,exceptions,12
bvhb_revd,hold_slack_ns,0.011119
bvhb_revd,latency_across_runs_cycles,0
bvhb_revd,latency_as_revision_c_cycles,3101
bvhb_revd,logic_power_mw,9.78761
bvhb_revd,max_delays_ns,0.909
bvhb_revd,period_ns,0.909
bvhb_revd,power_mw,75.7315
bvhb_revd,setup_slack_ns,0.021917
bvhb_revd,synth_cells,39392
bvhb_revd,timed_endpoints,53812
bvhb_revd,wire_length_um,328115

# Amritsar-BVHB revision D limits from the specification
# Revision C's function, ports and outline, re-implemented on the updated kit with its clock gated for power.
kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power.macro_mw]
fakeram7_128x64 = 4.0
fakeram_256x64 = 6.0

# Clocks by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["fab_clk"]
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Port budgets by interface
[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["node_*"]
modes = ["func"]
output_ns = [0.0, 0.36]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.41]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Latency and throughput of full chunks
[[goal]]
figure = "bench_max_latency_cycles"
max = 3200

[[goal]]
figure = "bench_max_latency_spread_cycles"
max = 0

[[goal]]
figure = "latency_across_runs_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

[[goal]]
figure = "bench_chunk_cycles"
max = 3700

# Outline at 53% starting utilization with MERGE_WIDTH 8
[[goal]]
figure = "die_area_um2"
min = 24500
max = 28000

# Latency of revision C, so the node writer's schedule is unchanged
[[goal]]
figure = "latency_as_revision_c_cycles"
value = "bench_max_latency_cycles"
min = 3101
max = 3101

# Logic power on the workload at TT, 20% below revision C's
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 13.0

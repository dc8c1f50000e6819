# Dinajpur-HAU top level: the specification's limits
kind = "block"
kit = "asap7"
cells = 60000                     # twice the top's own estimate of 30,000

[limits]
ir_drop_pct = 2.0                 # top's share of 3% per rail; each partition has 1.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.680                 # 1.47 GHz
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0                  # 100 MHz scan shift
uncertainty_ns = [0.008, 0.020]

# Port budgets: one external budget per interface, both directions
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["req_*"]
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["res_*"]
modes = ["func"]
input_ns = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["intake*"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.270]
output_ns = [0.0, 0.270]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Throughput at LERP_LANES = 4, from the workload runs of the top testbench
[[goal]]
figure = "bench_spread_hits_per_kcycle"
min = 666

[[goal]]
figure = "bench_gathered_hits_per_kcycle"
min = 166

# Outline at RTL freeze: 531.2 x 354.2 um (1.5:1), the partitions at their utilizations
[[goal]]
figure = "die_area_um2"
max = 189100

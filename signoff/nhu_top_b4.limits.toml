# nhu_top_b4: the block of the four-bank derivative at 1.0 GHz, with four nhu_replica_b4 partitions

kind = "block"
kit = "asap7"

# twice the planned 15,000 cells of the top's own logic
cells = 30000

[limits]
# 3% at 1.25 times peak power is 2.4% at peak, of which the top has 1.9%
ir_drop_pct = 1.9

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
corner = "SS"
macro_mw.fakeram_256x128 = 7.0

# clocks by mode

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# port budgets by interface

[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["retire_*"]
modes = ["func"]
input_ns = [0.0, 0.55]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# throughput and latency from the workload run of the testbench

[[goal]]
figure = "bench_lookups_per_cycle"
min = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 12

# the die frozen at the four-bank derivative's RTL freeze: 604 by 205.28 um
[[goal]]
figure = "die_area_um2"
max = 123990

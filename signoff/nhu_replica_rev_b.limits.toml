# nhu_replica_rev_b: the partition of revision B at 1.0 GHz, hardened once and placed four times

kind = "block"
kit = "asap7"

# twice the planned 20,000 cells
cells = 40000

[limits]
# 3% at 1.25 times peak power is 2.4% at peak, of which the partition has 0.5%
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
macro_mw.fakeram_256x64 = 4.0
macro_mw.fakeram_256x128 = 7.0

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# the frozen outline of release 1.0: 122.472 by 159.3 um
[[goal]]
figure = "die_area_um2"
max = 19510

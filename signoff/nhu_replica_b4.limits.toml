# nhu_replica_b4: the partition of the four-bank derivative at 1.0 GHz, hardened once and placed four times

kind = "block"
kit = "asap7"

# twice the planned 22,000 cells: the mission's 20,000 and the read selection of two more banks
cells = 44000

[limits]
# 3% at 1.25 times peak power is 2.4% at peak, of which the partition has 0.5%
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
corner = "SS"
# a 128x64 is taken at the 256x64's 4 mW when accessed every cycle, the same word at half the depth;
# two lanes on four banks access no 128x64 in more than half the cycles of the peak workload
macro_mw.fakeram7_128x64 = 2.0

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

# the outline frozen at the four-bank derivative's RTL freeze: 122.472 by 163.08 um
[[goal]]
figure = "die_area_um2"
max = 19973

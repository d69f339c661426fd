include = "signoff/nhu_replica_rev_b.limits.toml"
design = "designs/nhu_replica_rev_b.json"

[files]
synth = "build/replica_rev_b/synth/nhu_replica.v"
def = "build/replica_rev_b/final/nhu_replica.def"
gds = "build/replica_rev_b/final/nhu_replica.gds"

[[mode]]
name = "func"
sdc = ["constraints/nhu_replica_rev_b_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nhu_replica_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, chained after global placement and ordered again after the clock tree"

# port budgets of the partition at 1.0 GHz, those of release 1.0 (specification, section Revision B)
[[timing.port]]
name = ["lane_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# Power is timed over the full-offer window that the workload run marks
# with its figures: all eight lanes offering while two batches broadcast,
# the peak of the requirements (specification, section Power).
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

include = "signoff/nhu_top_rev_b.limits.toml"
design = "designs/nhu_top_rev_b-count_clear.json"

[files]
synth = "build/top_rev_b1/synth/nhu_top.v"
def = "build/top_rev_b1/final/nhu_top.def"
gds = "build/top_rev_b1/final/nhu_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/nhu_top_rev_b_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nhu_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.sv"]

# The partition's abstract as the top's layout reads it: obstructions end at
# the outline on each edge that holds signal pins of their layer. The view as
# written reaches 23 nm past the outline and covers the wires into every pin.
[[macro]]
name = "nhu_replica"
lef = "build/top_rev_b1/views/nhu_replica.lef"
gds = "build/replica_rev_b/final/nhu_replica.gds"
lib = { slow = "build/replica_rev_b/views/nhu_replica_slow.lib", fast = "build/replica_rev_b/views/nhu_replica_fast.lib", typical = "build/replica_rev_b/views/nhu_replica_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, chained after global placement and ordered again after the clock tree"

# crossings between the ring and the core, and the two reset inputs

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.u_sync.first_stage", "u_core_reset.u_sync.second_stage"]
reason = "core reset, asserted asynchronously and released through two core_clk stages"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_interface.u_ring_reset_sync.first_stage", "u_ring_interface.u_ring_reset_sync.second_stage"]
reason = "ring reset, asserted asynchronously and released through two ring_clk stages"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_interface.u_node.ring_request", "u_ring_interface.u_node.ring_closed", "u_ring_interface.u_node.core_reset_ack",
  "u_ring_interface.u_core_side.response_done", "u_ring_interface.u_core_side.core_closed", "u_ring_interface.u_core_side.ring_reset_ack"]
reason = "handshake levels between the ring node and the core side, each a register, each taken through two stages of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_ring_interface.u_node.held_command", "u_ring_interface.u_node.held_address", "u_ring_interface.u_node.held_data"]
to = ["u_ring_interface.u_core_side.request_command", "u_ring_interface.u_core_side.request_address", "u_ring_interface.u_core_side.request_data"]
reason = "a request is held in the ring node while ring_request is high and taken by the core behind a clock gate enabled from the synchronised ring_request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_interface.u_core_side.held_response_error", "u_ring_interface.u_core_side.held_response_data"]
to = ["u_ring_interface.u_node.buffer_error", "u_ring_interface.u_node.buffer_data"]
reason = "an answer is held in the core side while response_done is high and taken by the ring node behind a clock gate enabled from the synchronised response_done"

# Power is timed over the full-offer window that the workload run marks
# with its figures: all eight lanes offering while two batches broadcast,
# the peak of the requirements (specification, section Power).
[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"

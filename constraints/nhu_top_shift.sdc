# core clock, shift
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# ring clock, shift
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The staging buffer view is typical only, so its own arcs take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# port drivers and loads
if {![info exists ::env(NO_PORT_DRIVERS)] || !$::env(NO_PORT_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]

# every port at the shift budget, on the clock of the logic behind it
set core_inputs [get_ports {lane_req_valid* lane_req_index* lane_req_tag* retire_valid* retire_epoch*
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_outputs [get_ports {lane_req_ready* lane_rsp_valid* lane_rsp_epoch* lane_rsp_desc* lane_rsp_tag*
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_inputs [get_ports {ring_in_valid ring_in_sop ring_in_data* ring_node_id* scan_in[8]}]
set ring_outputs [get_ports {ring_out_valid ring_out_sop ring_out_data* scan_out[8]}]
set_input_delay {*}$core_outside -max 2000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 2000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs
set_input_delay {*}$ring_outside -max 2000 $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max 2000 $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# scan_en stays free in shift mode and is timed into both domains, so that
# each of its values is checked in one of the two modes
set_input_delay {*}$core_outside -max 2000 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0 [get_ports scan_en]
set_input_delay {*}$ring_outside -max 2000 [get_ports scan_en] -add_delay
set_input_delay {*}$ring_outside -min 0 [get_ports scan_en] -add_delay

# Each delay of scan_en times the registers of its own clock. A launch
# against one tree's mean arrival and a capture on the other tree crosses
# clocks, so it is bounded to one shift cycle without clock latency, and
# hold does not apply to it.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -through [get_ports scan_en] -to [get_clocks core_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -through [get_ports scan_en] -to [get_clocks ring_clk]

# resets
# Each reset is asynchronous and only clears the two stages of its own
# synchronizer, whose output one register stage samples at a clock edge. It
# is bounded to one cycle of that domain, so that assertion reaches the
# synchronizer and that stage before the next edge. Release is synchronized,
# so no hold check applies.
set core_reset_sync [get_cells {u_core_reset.u_sync.first_stage* u_core_reset.u_sync.second_stage* u_core_reset.assert_stage_n*}]
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync
set ring_reset_sync [get_cells {u_ring_interface.u_ring_reset_sync.first_stage* u_ring_interface.u_ring_reset_sync.second_stage* u_ring_interface.ring_reset_n*}]
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n] -to $ring_reset_sync
set_false_path -hold -from [get_ports ring_rst_n] -to $ring_reset_sync

# ring to core crossing
# The request, closed and reset acknowledge flags enter two-stage
# synchronizers, and the held command, address and data stay unchanged until
# the core has taken them, two synchronizer cycles after their flag. Every
# path is bounded to one core cycle, so the held word has settled before the
# flag can be seen, and hold does not apply across the asynchronous clocks.
set ring_launch [get_cells {u_ring_interface.u_node.ring_request* u_ring_interface.u_node.ring_closed*
  u_ring_interface.u_node.core_reset_ack* u_ring_interface.u_node.held_*}]
set_max_delay 1000 -ignore_clock_latency -from $ring_launch -to [get_clocks core_clk]
set_false_path -hold -from $ring_launch -to [get_clocks core_clk]

# core to ring crossing
# The done, closed and reset acknowledge flags enter two-stage synchronizers,
# and the held response stays unchanged until the ring has captured it. The
# same one core cycle bound applies, far inside the two ring cycles of the
# synchronizers.
set core_launch [get_cells {u_ring_interface.u_core_side.response_done* u_ring_interface.u_core_side.core_closed*
  u_ring_interface.u_core_side.ring_reset_ack* u_ring_interface.u_core_side.held_response_*}]
set_max_delay 1000 -ignore_clock_latency -from $core_launch -to [get_clocks ring_clk]
set_false_path -hold -from $core_launch -to [get_clocks ring_clk]

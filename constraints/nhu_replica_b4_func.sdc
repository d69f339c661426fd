# core clock
create_clock -name core_clk -period 1000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their own arcs take 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_128x64]

# Placement leaves scan_en free (SCAN_EN_FREE=1), so that repair also sees
# the shift paths.
if {![info exists ::env(SCAN_EN_FREE)] || !$::env(SCAN_EN_FREE)} {
  # functional mode holds scan shift off
  set_case_analysis 0 [get_ports scan_en]
}

# port drivers and loads
# Views of the partition are written with NO_PORT_DRIVERS=1, because a
# driving cell on core_clk would be counted into every arc of the view.
if {![info exists ::env(NO_PORT_DRIVERS)] || !$::env(NO_PORT_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# The partition's views lump an output's wire inside the partition at its
# driver, so a long wire reads as a slow output at the top. stamp_epoch, a
# BUFx3 145 um from its south pin, read 335 ps in the view against the top's
# limit of 320 ps, while the partition saw 0.31 ns at the pin. Outputs are
# held to 150 ps inside the partition, so that a long one gets its buffer
# near the pin.
set_max_transition 150 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# The layout flow reads port delays from the ideal edge and gives each side
# the reference register of its own corner, as sign-off does one corner at a
# time.
if {[info exists ::env(NHU_PLAIN_PORT_DELAYS)] && $::env(NHU_PLAIN_PORT_DELAYS)} {
  set outside [list -clock core_clk]
}

# lookup lanes, north edge
# 400 ps beyond the block and the top's port buffer leave 550 ps outside, as
# in release 1.0. The top adds no hold cells on these nets, so the input
# registers take their hold delay inside the partition. The top's own timing
# counts lane inputs from the mean clock arrival of its registers, which take
# their clock from taps on the trunk runs into the partitions and stay within
# 10 ps of the partitions' mean at SS and FF. The shortest path from a lane
# port to the partition pin takes 14 ps at FF, so a lane input reaches the
# pin no earlier than 4 ps after the partition's mean. -18 ps keeps 22 ps
# for the spread between the partitions and for routing (specification,
# section Revision B, lane input hold budget).
set lane_inputs [get_ports {lane_req_valid* lane_req_index* lane_req_tag*}]
set lane_outputs [get_ports {lane_req_ready* lane_rsp_valid* lane_rsp_epoch* lane_rsp_desc* lane_rsp_tag*}]
set_input_delay {*}$outside -max 550 $lane_inputs
set_input_delay {*}$outside -min -18 $lane_inputs
set_output_delay {*}$outside -max 550 $lane_outputs
set_output_delay {*}$outside -min 0 $lane_outputs

# update bus, stamps, readback, errors and reset, south edge
# The top registers these in its trunk bank right below the partition. Its
# clock-to-output, port buffer and wire take about 110 ps, and 300 ps leaves
# room for the skew between the two levels.
set south_inputs [get_ports {core_rst_n upd_* stamp_hold}]
set south_outputs [get_ports {stamp_valid* stamp_epoch* rdbk_valid* rdbk_data* err_*}]
set_input_delay {*}$outside -max 300 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 300 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# scan ports, west and east edges
set_input_delay {*}$outside -max 300 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# shift clock
create_clock -name core_clk -period 10000 [get_ports core_clk]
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

# shift mode, every scan flop takes SI
set_case_analysis 1 [get_ports scan_en]

# port drivers and loads
# Views of the partition are written with NO_PORT_DRIVERS=1, because a
# driving cell on core_clk would be counted into every arc of the view.
if {![info exists ::env(NO_PORT_DRIVERS)] || !$::env(NO_PORT_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# all ports, shift budget
set shift_inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 2000 $shift_inputs
set_input_delay {*}$outside -min 0 $shift_inputs
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# The view is written without port drivers, because a driver on core_clk
# would be counted into every arc. Scan stays free, so that the top's shift
# mode finds the scan paths.
set ::env(NO_PORT_DRIVERS) 1
set ::env(SCAN_EN_FREE) 1
set routed [expr {$::env(VIEW_SPEF) ne ""}]
if {$routed} {
  set ::clock_tree_built 1
}
read_sdc $::env(VIEW_SDC)

source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  read_spef $::env(VIEW_SPEF)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# the top adds its own source latency
set_clock_latency -source 0 [all_clocks]

set corner $::env(VIEW_CORNER)
set cell $::env(VIEW_CELL)
write_timing_model -library_name ${cell}_$corner -cell_name $cell $::env(VIEW_OUT)/${cell}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/$cell.lef
}

# Mean register latency behind the clock pin, for the top's balance, at
# several slews at the pin, since the partition's first buffers slow down
# behind the trunk's long last run.
set clock [lindex [all_clocks] 0]
set channel [open $::env(VIEW_OUT)/${cell}_$corner.insertion w]
foreach slew {0 25 50 75 100 150} {
  set_input_transition $slew [get_ports [get_property $clock sources]]
  set sinks [::clock_arrival::sinks $clock]
  if {[dict size $sinks] != 1} {
    error "views: register latencies at [dict size $sinks] corners, not one"
  }
  set latencies [dict values [lindex [dict values $sinks] 0]]
  puts $channel [format "%d %.3f %.3f %.3f %d" $slew [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}] \
    [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] [llength $latencies]]
}
close $channel
set_input_transition 0 [get_ports [get_property $clock sources]]

report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

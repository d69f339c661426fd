# Hold at the core scan outputs in flat timing of both levels, at one
# corner and in one mode: the routed top and the partition's routed netlist,
# each with its extracted parasitics. The outputs' delays count from the
# register nearest the mean clock arrival of every register of both levels,
# which the partitions' registers set, so this is the figure that the
# project's flat timing check judges. Writes one line per port: the port and
# its worst hold slack in ps.
foreach lef $::env(SCAN_OUT_LEFS) {
  read_lef $lef
}
foreach lib $::env(SCAN_OUT_LIBS) {
  read_liberty $lib
}
read_verilog $::env(SCAN_OUT_REPLICA_NETLIST)
read_verilog $::env(SCAN_OUT_NETLIST)
link_design -hier nhu_top

proc read_parasitics {} {
  read_spef $::env(SCAN_OUT_SPEF)
  foreach index {0 1 2 3} {
    set inst [get_cells u_replica$index]
    if {[llength $inst] != 1 || ![string match nhu_replica* [get_property $inst ref_name]]} {
      error "scan_out_flat: no partition u_replica$index in the top netlist"
    }
    read_spef -path u_replica$index $::env(SCAN_OUT_REPLICA_SPEF)
  }
}

# parasitics before the constraints, so that the port delays find the
# clock arrivals, and again after them, for the loads that they set
read_parasitics
set clock_tree_built 1
foreach sdc $::env(SCAN_OUT_SDC) {
  read_sdc $sdc
}
read_parasitics
set_propagated_clock [all_clocks]

set channel [open $::env(SCAN_OUT_TABLE) w]
foreach chain {0 1 2 3 4 5 6 7} {
  set port [get_ports "scan_out\[$chain\]"]
  if {[llength $port] != 1} {
    error "scan_out_flat: no port scan_out\[$chain\]"
  }
  set paths [find_timing_paths -path_delay min -to $port -group_path_count 1]
  if {![llength $paths]} {
    error "scan_out_flat: no hold path to scan_out\[$chain\]"
  }
  set slack [get_property [lindex $paths 0] slack]
  puts $channel [format "scan_out\[%d\] %.2f" $chain $slack]
  puts [format "scan_out flat: scan_out\[%d\] hold %.2f ps from %s" $chain $slack \
    [get_full_name [get_property [lindex $paths 0] startpoint]]]
}
close $channel

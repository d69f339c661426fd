foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(HANDOFF_NETLISTS) {
  read_verilog $netlist
}
set flat [expr {$::env(HANDOFF_STAGE) eq "flat"}]
if {$flat} {
  link_design -hier nhu_top
} else {
  link_design $::env(HANDOFF_WRAPPER)
}

# both levels' parasitics, each partition under its instance
proc read_parasitics {} {
  read_spef $::env(HANDOFF_TOP_SPEF)
  foreach index {0 1 2 3} {
    if {[llength [get_cells u_replica$index]] != 1} {
      error "handoff_port_timing: no partition u_replica$index"
    }
    read_spef -path u_replica$index $::env(HANDOFF_REPLICA_SPEF)
  }
}

# The view is written with scan_en free, so neither side holds it. The model
# leaves out exceptions on inner cells, so it takes none, and ports named in
# an exception are not compared. It takes the derates, which its delay arcs
# need, but not those of cells that only the flat netlist has.
set excepted {}
proc note_ports {arguments} {
  foreach key {-from -through -to} {
    set at [lsearch -exact $arguments $key]
    if {$at < 0} continue
    foreach object [lindex $arguments [expr {$at + 1}]] {
      if {[string match *_p_Port $object]} {
        lappend ::excepted [get_full_name $object]
      }
    }
  }
}
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
  rename $command handoff_$command
  if {$flat} {
    proc $command args "note_ports \$args; handoff_$command {*}\$args"
  } else {
    proc $command args {note_ports $args}
  }
}
rename set_case_analysis handoff_set_case_analysis
proc set_case_analysis args {}
if {!$flat} {
  foreach command {get_cells get_lib_cells} {
    rename $command handoff_$command
    proc $command args {}
  }
  rename set_timing_derate handoff_set_timing_derate
  proc set_timing_derate args {
    if {[lindex $args end] ne ""} {
      handoff_set_timing_derate {*}$args
    }
  }
}

if {$flat} {
  read_parasitics
}
read_sdc $::env(HANDOFF_SDC)
if {$flat} {
  read_parasitics
}

# worst slack through every port, setup and hold
set out [open $::env(HANDOFF_OUT) w]
foreach name [lsort -unique $excepted] {
  puts $out "excepted $name"
}
foreach port [get_ports *] {
  puts $out [format "port %s %s %s %s" [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
close $out
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(B1_START).odb $::env(B1_START).sdc

set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)

proc wire_digest {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set data {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    lappend data [$wire getData $index]
  }
  return $data
}

# wiring before, for the count of rerouted nets
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set before [$net getName] [wire_digest $net]
  }
}

set changed {}
set channel [open $::env(B1_CHANGED)]
foreach name [split [string trim [read $channel]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "b1: changed net $name is not in the database"
  }
  lappend changed $net
}
close $channel

# The changed nets lose their wiring and are routed again; every other
# wire stays unless the router needs its track.
global_route -start_incremental
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$::env(B1_OUT)_congestion.rpt

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(B1_OUT)_drc.rpt -verbose 1

set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [wire_digest $net]} {
    set kind [expr {[lsearch -exact [lmap n $changed {$n getName}] $name] >= 0 ? "changed" : "neighbour"}]
    lappend rerouted "$name [$net getSigType] $kind"
  }
}
set report [open $::env(B1_REPORT) w]
puts $report "changed_nets [llength $changed]"
puts $report "rerouted_nets [llength $rerouted]"
foreach line $rerouted {
  puts $report "rerouted $line"
}
close $report
puts "b1 route: [llength $changed] changed nets, [llength $rerouted] nets with new wiring"

orfs_write_db $::env(RESULTS_DIR)/$::env(B1_OUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(B1_OUT).sdc

# Routes the changed nets on the routed database. The router may move
# neighbouring wires too, so every net whose wiring changed is counted.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc

set block [ord::get_db_block]

# routing layers and adjustments as the flow set them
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

proc read_added {path} {
  set names {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "added"} {
      lappend names [lindex $line 1]
    }
  }
  close $channel
  return $names
}

# wiring before, for the count of rerouted nets
set before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set before [$net getName] [wire_digest $net]
  }
}

global_route -start_incremental

# Every net of a new or moved cell is routed again: its old wiring is taken
# off, and the incremental router sees the cell as changed.
set added {}
foreach name [read_added $::env(ECO_CHANGED)] {
  lappend added [$block findInst $name]
}
set dirty [dict create]
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set dirty [$net getName] 1
    }
  }
  lassign [$inst getLocation] x y
  $inst setLocation $x $y
}
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/$::env(ECO_OUT)_congestion.rpt

set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUT)_drc.rpt -verbose 1

# nets whose wiring changed
set rerouted {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [wire_digest $net]} {
    lappend rerouted "$name [$net getSigType] [expr {[dict exists $dirty $name] ? "changed" : "neighbour"}]"
  }
}
set report [open $::env(ECO_REPORT) w]
puts $report "changed_nets [dict size $dirty]"
puts $report "rerouted_nets [llength $rerouted]"
foreach line $rerouted {
  puts $report "rerouted $line"
}
close $report
set neighbours [llength [lsearch -all $rerouted "* neighbour"]]
puts "eco route: [dict size $dirty] changed nets, [llength $rerouted] nets with new wiring, $neighbours of them neighbours"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUT).sdc

# Hold at the core scan outputs, mended on the routed database against flat
# timing of both levels.
#
# The top's own timing counts an output's delay from the mean clock arrival
# of the top's registers. Flat timing counts it from the mean of every
# register, which the partitions' registers set, and at FF they are clocked
# about 30 ps after the top's. The chains end in the top, some of them on
# registers behind a clock gate that runs earlier still, so a fixed number
# of hold buffers at each output does not serve every chain. This stage
# reads each output's hold slack from flat timing of the routed levels
# (SCAN_OUT_FLAT, one table per mode at FF) and puts buffers ahead of each
# output that keeps less than SCAN_OUT_HOLD_MARGIN there. Each buffer's delay
# is read from the top's own timing at FF, where the path runs through the
# top alone, so a buffer adds the same delay to both figures. Only the nets
# of new or moved cells are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(SCAN_OUT_START).odb $::env(SCAN_OUT_START_SDC)
set block [ord::get_db_block]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SCAN_OUT_SPEF)
}
set_propagated_clock [all_clocks]

# flat hold slack of each core scan output, the worst over the modes
set flat [dict create]
foreach table $::env(SCAN_OUT_FLAT) {
  set channel [open $table]
  set lines [split [string trim [read $channel]] \n]
  close $channel
  if {[llength $lines] != 8} {
    error "scan_out_eco: $table holds [llength $lines] lines, not 8"
  }
  foreach line $lines {
    if {![regexp {^(scan_out\[[0-7]\]) (-?[0-9.]+)$} $line -> port slack]} {
      error "scan_out_eco: cannot read the line '$line' of $table"
    }
    if {![dict exists $flat $port] || $slack < [dict get $flat $port]} {
      dict set flat $port $slack
    }
  }
}
if {[dict size $flat] != 8} {
  error "scan_out_eco: the tables give [dict size $flat] scan outputs, not 8"
}

proc port_arrival {port} {
  set paths [find_timing_paths -path_delay min -scene fast -to [get_ports $port] -group_path_count 1]
  if {![llength $paths]} {
    error "scan_out_eco: no hold path to $port"
  }
  get_property [lindex $paths 0] arrival
}

proc port_setup {port} {
  set paths [find_timing_paths -path_delay max -scene slow -to [get_ports $port] -group_path_count 1]
  if {![llength $paths]} {
    error "scan_out_eco: no setup path to $port"
  }
  get_property [lindex $paths 0] slack
}

# cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -start_incremental

set margin $::env(SCAN_OUT_HOLD_MARGIN)
set buffer_cell $::env(SCAN_OUT_BUFFER)
set setup_keep $::env(SCAN_OUT_SETUP_KEEP)
set added 0
dict for {port slack} $flat {
  set start [port_arrival $port]
  set gained 0.0
  set count 0
  while {$slack + $gained < $margin} {
    if {$count == 4} {
      error "scan_out_eco: $port keeps [format %.1f [expr {$slack + $gained}]] ps after $count buffers"
    }
    incr count
    set index [string range $port 9 end-1]
    insert_buffer -buffer_cell $buffer_cell -net [get_nets -of_objects [get_ports $port]] \
      -buffer_name scan_out_flat_${index}_$count -net_name scan_out_flat_${index}_$count
    set gained [expr {[port_arrival $port] - $start}]
    if {[port_setup $port] < $setup_keep} {
      error "scan_out_eco: $port keeps less than $setup_keep ps of setup at SS after $count buffers"
    }
  }
  incr added $count
  puts [format "scan_out eco: %s flat hold %.1f ps, %d buffers, %.1f ps added, %.1f ps expected" \
    $port $slack $count $gained [expr {$slack + $gained}]]
}
puts "scan_out eco: $added buffers at the core scan outputs"

detailed_placement
check_placement

# Every net of a new or moved cell loses its wiring and is routed again.
set dirty [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set dirty [$net getName] $net
    }
  }
}
dict for {name net} $dirty {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "scan_out eco: $changed cells new or moved, [dict size $dirty] nets to route again"

global_route -end_incremental
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_scan_out_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_4_scan_out_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_scan_out_eco.sdc

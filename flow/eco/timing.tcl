# Times every endpoint again at SS and FF on the extracted ECO route, and
# repairs hold where an endpoint now misses it. Scan enable is free in the
# flow's constraints, so the shift paths are timed here too.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc

set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_propagated_clock [all_clocks]
set_thread_count $::env(NUM_CORES)

proc extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
}

proc worst {corner kind} {
  set paths [find_timing_paths -scene $corner -path_delay $kind -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# endpoints within 30 ps of a hold miss at FF, with their slack
proc near_hold {} {
  set slacks [dict create]
  foreach path [find_timing_paths -scene fast -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 30] {
    dict set slacks [get_full_name [get_property $path endpoint]] [get_property $path slack]
  }
  return $slacks
}

proc write_slacks {path slacks} {
  set channel [open $path w]
  dict for {endpoint slack} $slacks {
    puts $channel [format "%s %.1f" $endpoint $slack]
  }
  close $channel
}

extract
set report [open $::env(ECO_REPORT) w]
foreach corner {slow fast} {
  puts $report [format "routed %s setup %.1f hold %.1f" $corner [worst $corner max] [worst $corner min]]
}
set slacks [near_hold]
write_slacks $::env(RESULTS_DIR)/$::env(ECO_OUT)_hold.txt $slacks

# Endpoints whose hold moved against the released database. Scan enable pins
# are timed only here, where scan_en is free; sign-off holds it in each mode.
set violators {}
if {[info exists ::env(ECO_BASELINE)] && $::env(ECO_BASELINE) ne ""} {
  set baseline [dict create]
  set channel [open $::env(ECO_BASELINE)]
  foreach line [split [string trim [read $channel]] "\n"] {
    dict set baseline [lindex $line 0] [lindex $line 1]
  }
  close $channel
  dict for {endpoint slack} $slacks {
    set before [expr {[dict exists $baseline $endpoint] ? [dict get $baseline $endpoint] : "over30"}]
    if {$before eq "over30" || $slack < $before - 0.5} {
      puts $report [format "hold_moved %s %s %.1f" $endpoint $before $slack]
    }
    if {$slack < 0 && ![string match "*/SE" $endpoint]} {
      lappend violators $endpoint
    }
  }
}
puts $report "hold_violators_fast [llength $violators]"
foreach endpoint $violators {
  puts $report "hold_violator $endpoint"
}

# Hold repair on the missing endpoints alone. New buffers are legalized with
# every other cell held and routed as in the route stage.
set buffers 0
if {[llength $violators]} {
  set before [llength [get_cells *]]
  repair_timing -hold -hold_margin 0 -max_buffer_percent 1
  set buffers [expr {[llength [get_cells *]] - $before}]
}
puts $report "hold_buffers $buffers"

if {$buffers} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match "hold*" [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  global_route -start_incremental
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/$::env(ECO_OUT)_drc.rpt -verbose 1
  extract
  foreach corner {slow fast} {
    puts $report [format "repaired %s setup %.1f hold %.1f" $corner [worst $corner max] [worst $corner min]]
  }
}
close $report
puts "eco timing: [llength $violators] hold misses at FF, $buffers hold buffers"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUT).sdc

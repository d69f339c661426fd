source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(B1_START).odb $::env(B1_START).sdc

set block [ord::get_db_block]
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
set_thread_count $::env(NUM_CORES)

# the open extractor's parasitics, then the flow's timing setup on them
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(RESULTS_DIR)/$::env(B1_OUT).spef
write_spef $spef
set ::env(NHU_TIMING_SPEF) $spef
source $::env(FLOW_COMMON)/timing_setup.tcl

proc slack_of {paths} {
  if {![llength $paths]} {
    return ""
  }
  return [format %.1f [get_property [lindex $paths 0] slack]]
}

proc worst {corner kind} {
  slack_of [find_timing_paths -scene $corner -path_delay $kind -group_path_count 1 -sort_by_slack]
}

proc failing {corner kind} {
  llength [find_timing_paths -scene $corner -path_delay $kind -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
}

set report [open $::env(B1_REPORT) w]
foreach corner {slow fast} {
  puts $report [format "worst %s setup %s hold %s failing_setup %d failing_hold %d" $corner \
    [worst $corner max] [worst $corner min] [failing $corner max] [failing $corner min]]
}

# each spare's output at SS for setup and FF for hold; the cell's own delay
# is in the path, so its slack is what the connection keeps
if {[info exists ::env(B1_MAPPING)] && $::env(B1_MAPPING) ne ""} {
  set low ""
  set channel [open $::env(B1_MAPPING)]
  foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#" || [string match "spare\t*" $line]} continue
    lassign [split $line "\t"] name role inputs output
    set pin [expr {[string match *_flop $name] ? "QN" : "Y"}]
    set through [get_pins $name/$pin]
    set setup [slack_of [find_timing_paths -scene slow -path_delay max -through $through -sort_by_slack]]
    set hold [slack_of [find_timing_paths -scene fast -path_delay min -through $through -sort_by_slack]]
    if {[string match *_flop $name]} {
      set setup_in [slack_of [find_timing_paths -scene slow -path_delay max -to [get_pins $name/D] -sort_by_slack]]
      set hold_in [slack_of [find_timing_paths -scene fast -path_delay min -to [get_pins $name/SI] -sort_by_slack]]
      puts $report "flop $name d_setup $setup_in si_hold $hold_in"
    }
    puts $report "spare $name $output setup $setup hold $hold"
    if {$setup eq "" || $setup < $::env(B1_SETUP_KEEP)} {
      lappend low "$name setup $setup"
    }
    if {$hold eq "" || $hold < 0} {
      lappend low "$name hold $hold"
    }
  }
  close $channel
  puts $report "below_keep [llength $low]"
  foreach item $low {
    puts $report "below_keep $item"
  }
}
close $report
puts "b1 timing: [file tail $::env(B1_REPORT)] written"

orfs_write_db $::env(RESULTS_DIR)/$::env(B1_OUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(B1_OUT).sdc

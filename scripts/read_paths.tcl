# placed timing of the macro read paths at SS, with the flow's SDC

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_DB)
read_sdc $::env(CHECK_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set corner [lindex [sta::corners] 0]
puts "corner [$corner name]"
report_wns -digits 1
report_tns -digits 1

# the read data of each table's macros, by instance name
foreach table {adj enc} {
  set pins [get_pins -hierarchical "*u_${table}_bank*_slot*/rd_out*"]
  if {[llength $pins] == 0} {
    puts "read_paths: no read pins of table $table"
    exit 1
  }
  set paths [find_timing_paths -through $pins -path_delay max -group_path_count 1000 -sort_by_slack]
  set worst [get_property [lindex $paths 0] slack]
  puts [format "read path %s: %d macro read pins, worst setup %.1f ps" $table [llength $pins] $worst]
  report_checks -through $pins -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
}

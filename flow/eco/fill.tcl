# Fills the gaps that the ECO left in the rows and writes the database that
# the flow's final report and GDS stages take.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc

set block [ord::get_db_block]
set before [llength [$block getInsts]]
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
set fillers [expr {[llength [$block getInsts]] - $before}]

set report [open $::env(ECO_REPORT) w]
puts $report "fillers_added $fillers"
close $report
puts "eco fill: $fillers fillers added"

orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb

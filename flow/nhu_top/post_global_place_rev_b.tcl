# revision B: scan chains first, then the spare groups, so that no spare
# joins a chain
source $::env(FLOW_TOP)/scan_stitch.tcl
source $::env(NHU_SPARES_TCL)
spare_insert $::env(NHU_SPARES_TABLE) core_clk
estimate_parasitics -placement
write_def $::env(RESULTS_DIR)/3_3_place_gp.def

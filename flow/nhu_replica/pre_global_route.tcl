# Extracted slew came out above the global route's estimate on long SRAM
# write data nets, so the slew repair of this stage keeps a fifth in hand.
# Earlier stages keep none, which leaves their sizing as it was.
if {[info exists ::env(GRT_SLEW_MARGIN)]} {
  set ::env(SLEW_MARGIN) $::env(GRT_SLEW_MARGIN)
}

# the repair after global routing keeps the flow's one hold margin
if {[info exists ::env(NHU_REPAIR_TOOL_TCL)]} {
  source $::env(NHU_REPAIR_TOOL_TCL)
}

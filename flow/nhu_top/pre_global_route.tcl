# clock nets above the register and partition pins stay on M6 and M7
set_routing_layers -signal M2-M7 -clock M6-M7

# the repair after global routing keeps the flow's one hold margin
if {[info exists ::env(NHU_REPAIR_TOOL_TCL)]} {
  source $::env(NHU_REPAIR_TOOL_TCL)
}

# clock nets above the register and partition pins stay on M6 and M7
set_routing_layers -signal M2-M7 -clock M6-M7

# trunk runs between trunk buffers, when the tree step left them without
# their rule of double width and spacing
if {[info exists ::env(TOP_TRUNK_TAPS)] && $::env(TOP_TRUNK_TAPS)} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {![regexp {^clk_(root|trunk_.*)$} [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set into_partition 0
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getName] eq "nhu_replica"} {
        set into_partition 1
      }
    }
    if {!$into_partition} {
      assign_ndr -ndr clock_trunk -net [$net getName]
    }
  }
}

# the repair after global routing keeps the flow's one hold margin
if {[info exists ::env(NHU_REPAIR_TOOL_TCL)]} {
  source $::env(NHU_REPAIR_TOOL_TCL)
}

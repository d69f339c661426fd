foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# cells and macros without wires, the spare groups highlighted
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
select -type Inst -name "spare_*" -highlight 0
gui::clear_selections

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.3}]
save_image -area [list -2 -2 [expr {[$die xMax] / $dbu + 2}] [expr {[$die yMax] / $dbu + 2}]] -resolution $resolution $::env(IMAGE_PNG)
exit

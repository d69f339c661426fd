foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# the patch's cells highlighted among the top's cells, without wires
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/M1" visible true
gui::set_display_controls "Misc/Scale bar" visible true

select -type Inst -name "$::env(IMAGE_PREFIX)*" -highlight 0

# bounding box of the patch's cells, with a margin
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set box {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "$::env(IMAGE_PREFIX)*" [$inst getName]]} {
    set bbox [$inst getBBox]
    if {$box eq ""} {
      set box [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
    } else {
      lassign $box x0 y0 x1 y1
      set box [list [expr {min($x0, [$bbox xMin])}] [expr {min($y0, [$bbox yMin])}] \
        [expr {max($x1, [$bbox xMax])}] [expr {max($y1, [$bbox yMax])}]]
    }
  }
}
lassign $box x0 y0 x1 y1
set margin 10
save_image -area [list [expr {$x0 / $dbu - $margin}] [expr {$y0 / $dbu - $margin}] \
  [expr {$x1 / $dbu + $margin}] [expr {$y1 / $dbu + $margin}]] -resolution 0.05 $::env(IMAGE_PNG)
exit

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

set used {}
set channel [open $::env(IMAGE_MAPPING)]
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#" || [string match "spare\t*" $line]} continue
  lappend used [lindex [split $line "\t"] 0]
}
close $channel

# cells without wires but the change's nets, spares by use
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
select -type Inst -name "spare_*" -highlight 0
foreach name $used {
  select -type Inst -name $name -highlight 1
}
select -type Net -name "b1_*" -highlight 3
gui::clear_selections

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::env(IMAGE_AREA)] && $::env(IMAGE_AREA) ne ""} {
  set area $::env(IMAGE_AREA)
} else {
  set die [$block getDieArea]
  set area [list -2 -2 [expr {[$die xMax] / $dbu + 2}] [expr {[$die yMax] / $dbu + 2}]]
}
set resolution [expr {[info exists ::env(IMAGE_RESOLUTION)] ? $::env(IMAGE_RESOLUTION) : 0.3}]
save_image -area $area -resolution $resolution $::env(IMAGE_PNG)
exit

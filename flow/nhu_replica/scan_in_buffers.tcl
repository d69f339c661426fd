# A buffer at each scan input pin, so that the partition's views see one
# buffer input there in place of the wire to the chain's head. Revision B's
# views lumped 15 to 18 fF behind scan_in[0] and scan_in[1], and the top had
# to drive them with BUFx6f. The net from the pin to the buffer takes no
# repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set inset 1.0

set buffered 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 191 "[$bterm getName] is unconnected"
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x [expr {min(max($x, [$die xMin] / double($dbu) + $inset), [$die xMax] / double($dbu) - $inset)}]
  insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_R -location [list $x $y] \
    -buffer_name scan_in_buffer -net_name scan_in_buffered
  $net setDoNotTouch 1
  incr buffered
}
utl::info FLW 192 "$buffered scan inputs buffered at their pins"

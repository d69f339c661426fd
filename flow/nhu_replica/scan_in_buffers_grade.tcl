# A buffer at each scan input pin of the 1.2 GHz grade's partition, so that
# the partition's views give the top one buffer input there in place of the
# wire to the chain's head. Without it the grade top's Liberty view read
# scan_in[1] 12.5 to 14.5 ps away from flat timing at SS. The grade's flow
# holds LVT and SLVT cells only, so the buffer is LVT; the derivative's
# partition does the same with an RVT buffer (scan_in_buffers.tcl). The net
# from the pin to the buffer takes no repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set inset 1.0

set buffered 0
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 323 "[$bterm getName] is unconnected"
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set x [expr {min(max($x, [$die xMin] / double($dbu) + $inset), [$die xMax] / double($dbu) - $inset)}]
  insert_buffer -net [$net getName] -buffer_cell BUFx4f_ASAP7_75t_L -location [list $x $y] \
    -buffer_name scan_in_buffer -net_name scan_in_buffered
  $net setDoNotTouch 1
  incr buffered
}
utl::info FLW 324 "$buffered scan inputs buffered at their pins"

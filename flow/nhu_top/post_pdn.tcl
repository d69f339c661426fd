# The north pins cut the M5 stripes short of the topmost row's rails above
# the partitions, so a cell there would draw its supply along the M1 and M2
# rails from the nearest whole stripe. Where the configuration asks for it,
# every gap between that row's end and tap cells is blocked.
if {[info exists ::env(TOP_ROW_BLOCKED)] && $::env(TOP_ROW_BLOCKED)} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set top_y 0
  foreach row [$block getRows] {
    set top_y [expr {max($top_y, [[$row getBBox] yMin])}]
  }
  set top_rows {}
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $top_y} {
      lappend top_rows [$row getBBox]
    }
  }
  set top_height [expr {[[lindex $top_rows 0] yMax] - $top_y}]
  set taken {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box yMin] < $top_y + $top_height && [$box yMax] > $top_y} {
      lappend taken [list [$box xMin] [$box xMax]]
    }
  }
  set taken [lsort -integer -index 0 $taken]
  set blocked 0
  foreach row_box $top_rows {
    set x [$row_box xMin]
    foreach span [concat $taken [list [list [$row_box xMax] [$row_box xMax]]]] {
      lassign $span from to
      if {$to <= $x || $from < [$row_box xMin]} continue
      set from [expr {min($from, [$row_box xMax])}]
      if {$from > $x} {
        create_blockage -region [list [expr {$x / double($dbu)}] [expr {$top_y / double($dbu)}] \
          [expr {$from / double($dbu)}] [expr {($top_y + $top_height) / double($dbu)}]]
        incr blocked
      }
      set x [expr {max($x, $to)}]
      if {$x >= [$row_box xMax]} break
    }
  }
  puts "top row: $blocked gaps blocked"
}

source $::env(FLOW_TOP)/bumps.tcl
write_def $::env(RESULTS_DIR)/2_floorplan.def

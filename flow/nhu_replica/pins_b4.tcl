# Revision B's pins, each on its own edge and in its own order, moved onto
# the derivative's outline. Along the south edge the channel mouths and the
# corridor move with the macro columns, so positions there are mapped piece
# by piece between the column pin edges. Along the west and east edges the
# scan band above the macros moves up with the taller columns.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

# revision B's outline and the top of its columns
set old_width 122.472
set old_height 159.3
set old_macro_top 132.48

# column edges and the corridor's centre, west to east, from the placed macros
set edges {}
set macro_top 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend edges [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]
  set macro_top [expr {max($macro_top, [$box yMax] / double($dbu))}]
}
set edges [lsort -real -unique $edges]
if {[llength $edges] != 8} {
  utl::error FLW 128 "expected four macro columns, found column edges $edges"
}
set new_breaks [concat 0.0 [lrange $edges 1 2] [expr {$width / 2.0}] [lrange $edges 5 6] $width]
set old_breaks [list 0.0 16.72 42.356 [expr {$old_width / 2.0}] 80.116 105.752 $old_width]

proc stretch {value old new} {
  for {set i 1} {$i < [llength $old]} {incr i} {
    set low [lindex $old [expr {$i - 1}]]
    set high [lindex $old $i]
    if {$value <= $high || $i == [llength $old] - 1} {
      set new_low [lindex $new [expr {$i - 1}]]
      set new_high [lindex $new $i]
      return [expr {$new_low + ($value - $low) * ($new_high - $new_low) / ($high - $low)}]
    }
  }
}

set channel [open $::env(FROZEN_PINS)]
set placed 0
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line \t] name layer x y pin_width pin_height
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 125 "pin $name of revision B is not a port of [$block getName]"
  }
  if {$y < 0.5} {
    set location [list [stretch $x $old_breaks $new_breaks] 0]
  } elseif {$y > $old_height - 0.5} {
    set location [list [expr {$x * $width / $old_width}] $height]
  } elseif {$x < 0.5} {
    set location [list 0 [stretch $y [list 0.0 $old_macro_top $old_height] [list 0.0 $macro_top $height]]]
  } else {
    set location [list $width [stretch $y [list 0.0 $old_macro_top $old_height] [list 0.0 $macro_top $height]]]
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size [list $pin_width $pin_height] -force_to_die_boundary
  incr placed
}
close $channel

set ports [llength [lmap bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set bterm
}]]
if {$placed != $ports} {
  utl::error FLW 126 "$placed pins placed for $ports signal ports"
}
utl::info FLW 127 "$placed pins placed on revision B's edges and in its order"

# Four macro columns, one per bank, west to east. Each column stacks from
# north to south the low and high halves of encapsulation slot 0 and of slot
# 1, then the adjacency macros of slots 0 and 1. Columns face each other in
# pairs across the logic channel of their two banks: the fakeram pins lie on
# the west edge in R0, so banks 0 and 2 are mirrored (MY) to face east.
#
# The encapsulation words, two thirds of the read data, leave the columns
# next to the lane logic and cross between the channels in the north band,
# where M4 is free. With the encapsulation macros at the south they crossed
# the inner columns at mid height on M6 alone, and the trial global route
# overflowed 1,005 edges against 41.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]

# routing corridor between the two pairs, under a placement blockage
set corridor 4.32

# The columns stand on a strip above the south edge, where the update word
# crosses between the channels on M2 and M4.
set south_strip 4.32

# Each macro stands clear of the one below it. Its lowest pin (rd_out[0])
# lies 48 nm above its edge and cannot be reached next to the other macro's
# M4 obstruction. Both offsets are whole M4 tracks (48 nm), or the macro
# pins leave the track grid.
set stack_gap 2.16

set placed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {$master ne "fakeram7_128x64"
      || ![regexp {u_(adj|enc)_bank(\d+)_slot(\d+)[./](u_macro|u_low|u_high)$} [$inst getName] -> table bank slot part]
      || $bank > 3 || $slot > 1 || ($table eq "adj") != ($part eq "u_macro")} {
    utl::error FLW 131 "macro [$inst getName] ($master) is not one of the four banks by two slots"
  }
  dict set placed $bank $table$slot$part $inst
}

set macro_width [expr {[[[dict get $placed 0 adj0u_macro] getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[[dict get $placed 0 adj0u_macro] getMaster] getHeight] / double($dbu)}]

# column left edges, west to east: banks 0, 1, 2 and 3
set middle [expr {$width / 2.0}]
set lefts [list \
  0.0 \
  [expr {$middle - $corridor / 2.0 - $macro_width}] \
  [expr {$middle + $corridor / 2.0}] \
  [expr {$width - $macro_width}]]
set orients {MY R0 MY R0}

# south to north within a column
set stack {adj1u_macro adj0u_macro enc1u_high enc1u_low enc0u_high enc0u_low}

foreach bank {0 1 2 3} {
  set x [expr {round([lindex $lefts $bank] * 1000) / 1000.0}]
  set y $south_strip
  foreach part $stack {
    set inst [dict get $placed $bank $part]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [lindex $orients $bank] -exact
    $inst setPlacementStatus FIRM
    set y [expr {$y + $macro_height + $stack_gap}]
  }
}

# the corridor takes no cells
set column_top [[[dict get $placed 1 enc0u_low] getBBox] yMax]
set from [[[dict get $placed 1 enc0u_low] getBBox] xMax]
set to [[[dict get $placed 2 enc0u_low] getBBox] xMin]
odb::dbBlockage_create $block $from [expr {round($south_strip * $dbu)}] $to $column_top

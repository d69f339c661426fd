# The spare groups' table of a level, from its floorplan database.
#
# Anchors stand on every other point of a square grid of SPARE_PITCH um over
# the core, a checkerboard, so that each covers a diamond. Each group
# is packed around its anchor into free row space: no cell on a macro, tap,
# blockage or another spare, and none under a strap pair of
# SPARE_STRAP_LAYER, whose vias reach down to the rails. Once the grid is
# placed, every free row point that lies more than SPARE_REACH um
# (Manhattan) from the centre of every group gets a group of its own, until
# none is left. With SPARE_SKIP_ABOVE_BLOCKS, the band of the hardened
# blocks with the strip above them (the top's lane port buffers) takes no
# group and needs none.
#
#   SPARE_DB=2_floorplan.odb SPARE_TABLE=out.tsv SPARE_PITCH=26 SPARE_REACH=30
#   SPARE_STRAP_LAYER=M5 SPARE_LEVEL=name [SPARE_SKIP_ABOVE_BLOCKS=1]

source [file join [file dirname [info script]] spares.tcl]

foreach name {SPARE_DB SPARE_TABLE SPARE_PITCH SPARE_REACH SPARE_STRAP_LAYER SPARE_LEVEL} {
  if {![info exists ::env($name)]} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
read_db $::env(SPARE_DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set pitch [expr {round($::env(SPARE_PITCH) * $dbu)}]
set reach [expr {round($::env(SPARE_REACH) * $dbu)}]
set skip_above [expr {[info exists ::env(SPARE_SKIP_ABOVE_BLOCKS)] && $::env(SPARE_SKIP_ABOVE_BLOCKS)}]

# obstacles: every placed instance, every blockage, every strap of the layer
set obstacles {}
set block_bottom {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] ne "fakeram_256x128"
      && [[$inst getMaster] getName] ne "fakeram_256x64"} {
    if {$block_bottom eq "" || [$box yMin] < $block_bottom} {
      set block_bottom [$box yMin]
    }
    if {![info exists block_west] || [$box xMin] < $block_west} { set block_west [$box xMin] }
    if {![info exists block_east] || [$box xMax] > $block_east} { set block_east [$box xMax] }
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set straps 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getName] ne $::env(SPARE_STRAP_LAYER)} continue
      lappend obstacles [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      incr straps
    }
  }
}
if {!$straps} {
  puts "FAIL: no strap on $::env(SPARE_STRAP_LAYER)"
  exit 1
}
if {$skip_above && $block_bottom eq ""} {
  puts "FAIL: SPARE_SKIP_ABOVE_BLOCKS is set and the level has no hardened block"
  exit 1
}

# free intervals of each row: {y height orient origin site {x1 x2 ...}}
proc subtract {intervals lo hi} {
  set out {}
  foreach {a b} $intervals {
    if {$hi <= $a || $lo >= $b} {
      lappend out $a $b
      continue
    }
    if {$lo > $a} { lappend out $a $lo }
    if {$hi < $b} { lappend out $hi $b }
  }
  return $out
}

# the blocks' band, the strip above them and the channels between them
if {$skip_above} {
  lappend obstacles [list $block_west $block_bottom $block_east [[$block getDieArea] yMax]]
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set y1 [$box yMin]
  set y2 [$box yMax]
  set free [list [$box xMin] [$box xMax]]
  foreach obstacle $obstacles {
    lassign $obstacle ox1 oy1 ox2 oy2
    if {$oy2 <= $y1 || $oy1 >= $y2} continue
    set free [subtract $free $ox1 $ox2]
  }
  lassign [$row getOrigin] rx ry
  lappend rows [list $y1 [expr {$y2 - $y1}] [$row getOrient] $rx [[$row getSite] getWidth] $free]
}
set rows [lsort -integer -index 0 $rows]
set row_free [lmap row $rows {lindex $row 5}]
set start_free $row_free
puts "rows [llength $rows], obstacles [llength $obstacles] ($straps straps)"

set widths [dict create]
foreach {role master ties} $::spare_cells {
  set m [$db findMaster $master]
  if {$m eq "NULL"} {
    puts "FAIL: no master $master"
    exit 1
  }
  dict set widths $role [$m getWidth]
}
set order {}
foreach role [dict keys $widths] { lappend order [list $role [dict get $widths $role]] }
set order [lsort -integer -decreasing -index 1 $order]

# Pack one group around (ax, ay) within half-width w and k rows either way.
# Returns {cells free} or {} when it does not fit.
proc pack_group {ax ay w k} {
  global rows row_free order
  set free $row_free
  set nearest 0
  set best_dy {}
  for {set i 0} {$i < [llength $rows]} {incr i} {
    lassign [lindex $rows $i] y h
    set dy [expr {abs($y + $h / 2 - $ay)}]
    if {$best_dy eq "" || $dy < $best_dy} {
      set best_dy $dy
      set nearest $i
    }
  }
  set cells {}
  foreach entry $order {
    lassign $entry role width
    set best {}
    for {set i [expr {max(0, $nearest - $k)}]} {$i <= min([llength $rows] - 1, $nearest + $k)} {incr i} {
      lassign [lindex $rows $i] y h orient rx site
      foreach {a b} [lindex $free $i] {
        set lo [expr {max($a, $ax - $w)}]
        set hi [expr {min($b, $ax + $w)}]
        # first and last site positions inside [lo, hi - width]
        set first [expr {$rx + int(ceil(($lo - $rx) / double($site))) * $site}]
        set last [expr {$rx + int(floor(($hi - $width - $rx) / double($site))) * $site}]
        if {$last < $first} continue
        set x [expr {$ax - $width / 2}]
        set x [expr {$rx + int(round(($x - $rx) / double($site))) * $site}]
        set x [expr {min(max($x, $first), $last)}]
        set cost [expr {abs($x + $width / 2 - $ax) + abs($y + $h / 2 - $ay)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $i $x $y $orient]
        }
      }
    }
    if {$best eq ""} { return {} }
    lassign $best cost i x y orient
    lset free $i [subtract [lindex $free $i] $x [expr {$x + $width}]]
    lappend cells [list $role $x $y $orient $width]
  }
  return [list $cells $free]
}

proc group_centre {cells} {
  set x1 {}; set x2 {}; set y1 {}; set y2 {}
  foreach cell $cells {
    lassign $cell role x y orient width
    if {$x1 eq "" || $x < $x1} { set x1 $x }
    if {$x2 eq "" || $x + $width > $x2} { set x2 [expr {$x + $width}] }
    if {$y1 eq "" || $y < $y1} { set y1 $y }
    if {$y2 eq "" || $y > $y2} { set y2 $y }
  }
  list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
}

set groups {}
proc try_group {ax ay limit} {
  global groups row_free saved_free
  foreach {w k} {4000 4 8000 8 16000 16} {
    set packed [pack_group $ax $ay $w $k]
    if {$packed eq ""} continue
    lassign $packed cells free
    lassign [group_centre $cells] cx cy
    if {abs($cx - $ax) + abs($cy - $ay) > $limit} { return 0 }
    set ::saved_free $row_free
    set row_free $free
    lappend groups [list $ax $ay $cells $cx $cy]
    return 1
  }
  return 0
}

# Diamonds of one pitch's Manhattan radius tile the plane when their centres
# take every other point of a square grid of that pitch.
set core [$block getCoreArea]
set line 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
  set x [expr {[$core xMin] + $pitch / 2 + ($line % 2) * $pitch}]
  for {} {$x < [$core xMax]} {incr x [expr {2 * $pitch}]} {
    try_group $x $y [expr {$pitch / 2}]
  }
  incr line
}
set grid_groups [llength $groups]

# Every free row point within reach of a group: each row's free space, as
# the floorplan left it, is sampled every um. While a point is left beyond
# reach, a group goes in at the anchor near it that brings the most points
# within reach.
set uncovered {}
for {set i 0} {$i < [llength $rows]} {incr i} {
  lassign [lindex $rows $i] y h
  set py [expr {$y + $h / 2}]
  foreach {a b} [lindex $start_free $i] {
    for {set px [expr {$a + $dbu / 2}]} {$px < $b} {incr px $dbu} {
      set near 0
      foreach group $groups {
        lassign $group ax ay cells cx cy
        if {abs($px - $cx) + abs($py - $cy) <= $reach} { set near 1; break }
      }
      if {!$near} { lappend uncovered [list $px $py] }
    }
  }
}
set sampled [llength $uncovered]

set offsets {}
for {set dx -24} {$dx <= 24} {incr dx 3} {
  for {set dy -24} {$dy <= 24} {incr dy 3} {
    if {abs($dx) + abs($dy) <= 24} { lappend offsets [list [expr {$dx * $dbu}] [expr {$dy * $dbu}]] }
  }
}
set count_reach [expr {$reach - 2 * $dbu}]
for {set round 0} {[llength $uncovered] && $round < 200} {incr round} {
  lassign [lindex $uncovered 0] px py
  set ranked {}
  foreach offset $offsets {
    lassign $offset dx dy
    set ax [expr {$px + $dx}]
    set ay [expr {$py + $dy}]
    set gain 0
    foreach point $uncovered {
      lassign $point qx qy
      if {abs($qx - $ax) + abs($qy - $ay) <= $count_reach} { incr gain }
    }
    lappend ranked [list $gain $ax $ay]
  }
  set placed 0
  foreach entry [lsort -integer -decreasing -index 0 $ranked] {
    lassign $entry gain ax ay
    if {[try_group $ax $ay [expr {$reach / 2}]]} {
      lassign [lindex $groups end] ax ay cells cx cy
      if {abs($px - $cx) + abs($py - $cy) > $reach} {
        set groups [lrange $groups 0 end-1]
        set row_free $saved_free
        continue
      }
      set placed 1
      break
    }
  }
  if {!$placed} {
    puts "FAIL: no room for a group near ([expr {$px / double($dbu)}], [expr {$py / double($dbu)}])"
    exit 1
  }
  lassign [lindex $groups end] ax ay cells cx cy
  set left {}
  foreach point $uncovered {
    lassign $point qx qy
    if {abs($qx - $cx) + abs($qy - $cy) > $reach} { lappend left $point }
  }
  set uncovered $left
}
if {[llength $uncovered]} {
  puts "FAIL: [llength $uncovered] free row points still beyond reach after 200 added groups"
  exit 1
}
puts "reach: $sampled of the sampled row points beyond the grid's groups, all within reach now"

set out [open $::env(SPARE_TABLE) w]
puts $out "# Spare groups of $::env(SPARE_LEVEL): generated by flow/spares/spare_grid.tcl from the"
puts $out "# level's floorplan database (make spare-table-*-rev-b); do not edit. Grid pitch"
puts $out "# $::env(SPARE_PITCH) um, reach $::env(SPARE_REACH) um, no cell under a $::env(SPARE_STRAP_LAYER) strap. Positions in um, lower left."
puts $out "# [llength $groups] groups: $grid_groups on the grid, [expr {[llength $groups] - $grid_groups}] added for reach."
puts $out [join {group anchor_x anchor_y inst master x y orient} "\t"]
set masters [dict create]
foreach {role master ties} $::spare_cells { dict set masters $role $master }
set index 0
foreach group $groups {
  lassign $group ax ay cells
  set name [format g%02d $index]
  foreach cell [lsort -index 0 $cells] {
    lassign $cell role x y orient
    puts $out [join [list $name [format %.3f [expr {$ax / double($dbu)}]] [format %.3f [expr {$ay / double($dbu)}]] \
      spare_${name}_$role [dict get $masters $role] [format %.3f [expr {$x / double($dbu)}]] \
      [format %.3f [expr {$y / double($dbu)}]] $orient] "\t"]
  }
  incr index
}
close $out
puts "PASS: [llength $groups] groups ($grid_groups on the grid) written to $::env(SPARE_TABLE)"

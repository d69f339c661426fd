# run in the router's shell with the flow's variables set

set failures 0
proc check {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

set target_utilization 54.0
set aspect_range {1.25 1.35}
set least_row 14.0
set slvt_share 25.0
set top_layer M6
set chains 8

set db_file [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/3_place.odb"}]
read_db $db_file
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# settings of the flow
check routing_layers [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq $top_layer}] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
check core_is_die [expr {$::env(CORE_AREA) eq $::env(DIE_AREA)}] "die $::env(DIE_AREA), core $::env(CORE_AREA)"

# outline
set die [$block getDieArea]
set width [um [$die dx]]
set height [um [$die dy]]
set aspect [expr {$height / $width}]
check outline [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
  [format "%.3f by %.3f um, %.3f times taller than wide" $width $height $aspect]

# utilization of cells, taps and macros over the core
set core [$block getCoreArea]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
# the target is a whole percent, so the figure is judged rounded to one
check utilization [expr {round($utilization) <= $target_utilization}] \
  [format "%.2f%% of the core, at most %.0f%% when rounded" $utilization $target_utilization]

# threshold mix
set logic 0
set slvt 0
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {[string match TAPCELL* $name]} continue
  incr logic
  if {[string match *_SL $name]} {
    incr slvt
  }
}
set share [expr {$logic ? 100.0 * $slvt / $logic : 0.0}]
check vt_mix [expr {$share <= $slvt_share}] [format "%d of %d cells SLVT, %.1f%%, at most %.0f%%" $slvt $logic $share $slvt_share]

# Released partitions stack an encapsulation macro under an adjacency
# macro. A flow that sets NHU_COLUMN_MACROS names the instances of a column
# from south to north instead, by patterns, all of one bank.
set column_names {}
if {[info exists ::env(NHU_COLUMN_MACROS)]} {
  set column_names $::env(NHU_COLUMN_MACROS)
}
set column_size [expr {[llength $column_names] ? [llength $column_names] : 2}]

# macros: legal, fixed, N or MY, columns on the south edge facing their channel
set grid [$tech getManufacturingGrid]
set legal 1
set notes {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} {
    set legal 0
    lappend notes "$name is [$inst getOrient]"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    set legal 0
    lappend notes "$name is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    set legal 0
    lappend notes "$name leaves the die"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    set legal 0
    lappend notes "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set them [$other getBBox]
    if {[$them xMax] > [$box xMin] && [$them xMin] < [$box xMax] && [$them yMax] > [$box yMin] && [$them yMin] < [$box yMax]} {
      set legal 0
      lappend notes "$name overlaps [$other getName]"
    }
  }
}
check macros_legal [expr {$legal && [llength $macros] == 4 * $column_size}] \
  "[llength $macros] macros[expr {[llength $notes] ? ": [join $notes {, }]" : ""}]"

# columns: on a strip of at most 10 um above the south edge, each macro at
# most 5 um above the one below it, one orientation a column
set columns {}
foreach inst $macros {
  set box [$inst getBBox]
  dict lappend columns [$box xMin] $inst
}
set stacked 1
set notes {}
set order {}
foreach left [lsort -integer [dict keys $columns]] {
  set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} [dict get $columns $left]]
  set bottom [lindex $stack 0]
  set fault ""
  if {[llength $stack] != $column_size} {
    set fault "[llength $stack] macros"
  } elseif {[[$bottom getBBox] yMin] - [$die yMin] > 10 * $dbu} {
    set fault "lowest macro [um [expr {[[$bottom getBBox] yMin] - [$die yMin]}]] um above the edge"
  }
  if {$fault eq "" && ![llength $column_names]} {
    if {[[[lindex $stack 0] getMaster] getName] ne "fakeram_256x128" || [[[lindex $stack 1] getMaster] getName] ne "fakeram_256x64"} {
      set fault "not an encapsulation macro under an adjacency macro"
    }
  }
  set banks {}
  foreach inst $stack pattern $column_names {
    if {$fault ne ""} break
    if {$pattern ne "" && ![string match $pattern [$inst getName]]} {
      set fault "[$inst getName] where $pattern belongs"
    }
    if {[regexp {bank(\d+)} [$inst getName] -> bank]} {
      lappend banks $bank
    }
  }
  if {$fault eq "" && [llength $column_names] && [llength [lsort -unique $banks]] != 1} {
    set fault "banks [lsort -unique $banks]"
  }
  foreach lower [lrange $stack 0 end-1] upper [lrange $stack 1 end] {
    if {$fault ne ""} break
    set gap [expr {[[$upper getBBox] yMin] - [[$lower getBBox] yMax]}]
    if {$gap < 0 || $gap > 5 * $dbu || [$upper getOrient] ne [$lower getOrient]} {
      set fault "[$upper getName] [um $gap] um above [$lower getName], [$upper getOrient] on [$lower getOrient]"
    }
  }
  if {$fault ne ""} {
    set stacked 0
    lappend notes "column at [um $left] um: $fault"
  }
  lappend order [list $left [$bottom getOrient] [[$bottom getBBox] xMax]]
}
check macro_columns [expr {$stacked && [llength $order] == 4}] \
  "[llength $order] columns of $column_size macros[expr {[llength $notes] ? ": [join $notes {, }]" : ""}]"

set flush [expr {[lindex $order 0 0] == [$die xMin] && [lindex $order 3 2] == [$die xMax]}]
set orients [lmap column $order {lindex $column 1}]
check macro_orientation [expr {$flush && $orients eq {MY R0 MY R0}}] \
  "orientations west to east: $orients; outer columns flush with the west and east edges: $flush"

set channels {}
foreach {a b} {0 1 2 3} {
  lappend channels [expr {[um [lindex $order $b 0]] - [um [lindex $order $a 2]]}]
}
set corridor [expr {[um [lindex $order 2 0]] - [um [lindex $order 1 2]]}]
check channels [expr {[lindex $channels 0] > 25.0 && [lindex $channels 1] > 25.0 && $corridor < $least_row}] \
  [format "bank channels %.2f and %.2f um, corridor %.2f um" {*}$channels $corridor]

# keep-outs: rows long enough for a tap, nothing in the halos or under blockages
set short {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < $least_row} {
    lappend short [$row getName]
  }
}
check rows [expr {[llength $short] == 0}] "[llength [$block getRows]] rows, [llength $short] shorter than $least_row um"

set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set zones {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend zones [list [$inst getName] [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend zones [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set intruders {}
foreach inst $cells {
  if {![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach zone $zones {
    lassign $zone zone_name x0 y0 x1 y1
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend intruders "[$inst getName] in $zone_name"
      break
    }
  }
}
check keep_outs [expr {[llength $intruders] == 0 && [llength [$block getBlockages]] > 0}] \
  "[llength [$block getBlockages]] blockages, [llength $intruders] cells in halos or blockages [lrange $intruders 0 2]"

# pins: lanes north, lane 0 west half; update bus and returns south, between
# the macro columns; clock at the centre of the south edge; scan west and east
set misplaced {}
set highest 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [[lindex [[lindex $pins 0] getBoxes] 0] getBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getRoutingLevel]
  set highest [expr {max($highest, $layer)}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {$y <= [$die yMin] + 100 ? "south" : $y >= [$die yMax] - 100 ? "north" : $x <= [$die xMin] + 100 ? "west" : $x >= [$die xMax] - 100 ? "east" : "inside"}]

  if {[regexp {^lane_\w+\[(\d+)\]$} $name -> bit]} {
    set bits [dict get {lane_req_valid 1 lane_req_ready 1 lane_rsp_valid 1 lane_rsp_epoch 1
      lane_req_index 9 lane_req_tag 16 lane_rsp_desc 160 lane_rsp_tag 16} [lindex [split $name {[}] 0]]
    set lane [expr {$bit / $bits}]
    set half [expr {$x < [$die xMin] + [$die dx] / 2 ? 0 : 1}]
    set wanted north
    if {$half != $lane} {
      lappend misplaced "$name in the half of lane $half"
    }
  } elseif {[string match scan_in* $name]} {
    set wanted west
  } elseif {[string match scan_out* $name]} {
    set wanted east
  } else {
    set wanted south
    foreach inst $macros {
      set box [$inst getBBox]
      if {[$box yMin] - [$die yMin] <= 10 * $dbu && $x > [$box xMin] && $x < [$box xMax]} {
        lappend misplaced "$name under [$inst getName]"
      }
    }
  }
  if {$side ne $wanted} {
    lappend misplaced "$name on the $side edge"
  }
  if {$name eq "core_clk" && abs($x - ([$die xMin] + [$die dx] / 2)) > 2 * $dbu} {
    lappend misplaced "core_clk [um [expr {$x - [$die dx] / 2}]] um off centre"
  }
}
check pins [expr {[llength $misplaced] == 0}] "[llength [$block getBTerms]] ports, [llength $misplaced] misplaced [lrange $misplaced 0 3]"
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
check pin_layers [expr {$highest <= $top_level}] "highest signal pin layer is level $highest, limit $top_layer"

# supplies: every cell's supply pins on VDD or VSS
set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || ![llength [$net getSWires]]} {
    lappend open "$name has no grid"
  }
}
check supplies [expr {[llength $open] == 0}] "[llength $open] supply pins open [lrange $open 0 3]"

# scan: trace each chain from scan_in through SI and QN, past buffers and
# inverters that repair put in, to scan_out
proc loads_through_buffers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} [$master getName]]} {
      foreach out [[$iterm getInst] getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[loads_through_buffers [$out getNet]]
        }
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

# spare flops stay out of every chain
set flops {}
set plain {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} continue
  if {[string match SDF* $master]} {
    dict set flops [$inst getName] 0
  } elseif {[regexp {^DFF} $master]} {
    lappend plain [$inst getName]
  }
}
set lengths {}
set broken {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set last ""
  while {$net ne "NULL"} {
    set next ""
    foreach load [loads_through_buffers $net] {
      if {[$load getTypeName] eq "dbBTerm"} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set next done
        }
      } elseif {[[$load getMTerm] getName] eq "SI"} {
        set next [$load getInst]
      }
    }
    if {$next eq "done" || $next eq ""} break
    set name [$next getName]
    if {[string match spare_* $name]} {
      lappend broken "chain $chain passes spare $name"
      break
    }
    if {![dict exists $flops $name] || [dict get $flops $name]} {
      lappend broken "chain $chain meets $name again"
      break
    }
    dict set flops $name 1
    incr length
    set last $name
    set net [[$next findITerm QN] getNet]
  }
  if {$next ne "done"} {
    lappend broken "chain $chain does not reach scan_out\[$chain\]"
  }
  if {[regexp -nocase {sync.*first} $last]} {
    lappend broken "chain $chain ends on $last"
  }
  lappend lengths $length
}
set unchained [llength [lsearch -all [dict values $flops] 0]]
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
check scan_chains [expr {[llength $broken] == 0 && $unchained == 0 && $spread <= 1}] \
  "lengths $lengths, $unchained scan flops outside the chains [lrange $broken 0 3]"
check scan_flops [expr {[llength [lsearch -all -inline -not -regexp $plain {u_sync}]] == 0}] \
  "[dict size $flops] scan flops, [llength $plain] plain flops [lrange $plain 0 3]"

set scan_en [$block findNet scan_en]
set enabled 0
foreach load [loads_through_buffers $scan_en] {
  if {[$load getTypeName] eq "dbITerm" && [[$load getMTerm] getName] eq "SE"
      && [dict exists $flops [[$load getInst] getName]]} {
    incr enabled
  }
}
check scan_enable [expr {$enabled == [dict size $flops]}] "scan_en reaches $enabled of [dict size $flops] SE pins"

puts [expr {$failures ? "check_floorplan: $failures checks failed" : "check_floorplan: all checks passed"}]
exit [expr {$failures ? 1 : 0}]

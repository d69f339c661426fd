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

set top_layer M7
set channel_limit 12.0
set north_strip_limit 6.0
set west_column 60.0
set core_chains 8

read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_EDIT)]} {
  source $::env(CHECK_EDIT)
}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
proc um {value} { expr {$value / double($::dbu)} }

# settings of the flow
check routing_layers [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq $top_layer}] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

# partitions in a row along the north edge
set replicas {}
set staging {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    nhu_replica { lappend replicas [list [[$inst getBBox] xMin] $inst] }
    fakeram_256x128 { lappend staging [list [[$inst getBBox] yMin] $inst] }
  }
}
set replicas [lmap entry [lsort -integer -index 0 $replicas] {lindex $entry 1}]
set staging [lmap entry [lsort -integer -index 0 $staging] {lindex $entry 1}]
set notes {}
set top_edges [lsort -unique [lmap inst $replicas {[$inst getBBox] yMax}]]
if {[llength $top_edges] != 1 || [um [expr {[$die yMax] - [lindex $top_edges 0]}]] > $north_strip_limit} {
  lappend notes "north edges [lmap edge $top_edges {um $edge}]"
}
foreach inst $replicas {
  if {[$inst getOrient] ne "R0" || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend notes "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
check partitions [expr {[llength $replicas] == 4 && [llength $notes] == 0}] \
  "[llength $replicas] partitions under the north edge [join $notes {, }]"

# each channel between partitions is at most 12 um and under a hard blockage
set channels {}
set open {}
foreach left [lrange $replicas 0 end-1] right [lrange $replicas 1 end] {
  set x0 [[$left getBBox] xMax]
  set x1 [[$right getBBox] xMin]
  lappend channels [format %.2f [um [expr {$x1 - $x0}]]]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] <= $x0 && [$box xMax] >= $x1
        && [$box yMin] <= [[$left getBBox] yMin] && [$box yMax] >= [[$left getBBox] yMax]} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend open "[$left getName] to [$right getName]"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > [[$left getBBox] yMin] && [$box yMin] < [[$left getBBox] yMax]} {
      lappend open "[$inst getName] in the channel"
      break
    }
  }
}
check channels [expr {[llength $open] == 0 && [tcl::mathfunc::max {*}$channels] <= $channel_limit}] \
  "widths $channels um [join [lrange $open 0 3] {, }]"

# staging buffers stacked on the west edge, pins facing east
set notes {}
foreach inst $staging {
  set box [$inst getBBox]
  if {[$inst getOrient] ne "MY" || [um [$box xMin]] > 1.0 || [um [$box xMax]] > $west_column} {
    lappend notes "[$inst getName] [$inst getOrient] at [um [$box xMin]] um"
  }
}
if {[llength $staging] == 2} {
  set gap [um [expr {[[[lindex $staging 1] getBBox] yMin] - [[[lindex $staging 0] getBBox] yMax]}]]
  if {$gap < 0.0 || $gap > 1.0} {
    lappend notes "not stacked, [format %.3f $gap] um apart"
  }
}
check staging_buffers [expr {[llength $staging] == 2 && [llength $notes] == 0}] \
  "[llength $staging] staging buffers, MY against the west edge, stacked [join $notes {, }]"

# partition pin on a net, past the port buffers and delay cells
proc partition_pin {net} {
  set front [list $net]
  set seen {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "nhu_replica"} {
          return $iterm
        }
        if {[string match BUF* $master] || [string match HB* $master]} {
          foreach other [$inst getITerms] {
            if {([$other isInputSignal] || [$other isOutputSignal]) && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return ""
}

# pins: lanes north above their partition pin, retire reports south, the rest west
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
  set shape [lindex [[lindex $pins 0] getBoxes] 0]
  set box [$shape getBox]
  set highest [expr {max($highest, [[$shape getTechLayer] getRoutingLevel])}]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend misplaced "$name leaves the die"
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {$y >= [$die yMax] - $dbu ? "north" : $y <= [$die yMin] + $dbu ? "south" : $x <= [$die xMin] + $dbu ? "west" : "elsewhere"}]
  set wanted [expr {[string match lane_* $name] ? "north" : [string match retire_* $name] ? "south" : "west"}]
  if {$side ne $wanted} {
    lappend misplaced "$name $side"
  }
  if {$wanted eq "north"} {
    set pin [partition_pin [$bterm getNet]]
    if {$pin eq "" || abs($x - ([[$pin getBBox] xMin] + [[$pin getBBox] xMax]) / 2) > $dbu} {
      lappend misplaced "$name not above its partition pin"
    }
  }
  if {$wanted eq "south" && abs($x - [$die dx] / 2) > 20 * $dbu} {
    lappend misplaced "$name [um [expr {$x - [$die dx] / 2}]] um off centre"
  }
  if {$name eq "core_clk" && $y > [[[lindex $staging 0] getBBox] yMin]} {
    lappend misplaced "core_clk not at the south end"
  }
}
check pins [expr {[llength $misplaced] == 0}] "[llength [$block getBTerms]] ports [join [lrange $misplaced 0 3] {, }]"
set limit [[$tech findLayer $top_layer] getRoutingLevel]
check pin_layers [expr {$highest <= $limit}] "highest pin layer is level $highest, $top_layer is $limit"

# no signal wire above M7 once routed
set high {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT]
        && [[$decoder getLayer] getRoutingLevel] > $limit} {
      lappend high [$net getName]
      break
    }
  }
}
check routing [expr {[llength $high] == 0}] "[llength $high] signal nets above $top_layer [lrange $high 0 3]"

# Scan: each core chain enters u_replica0 and runs through the partitions in
# order, then through the top's core flops to its scan_out. Chain 8 holds
# the ring flops. Buffers and inverters of repair are passed through.
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      set out [$inst findITerm Y]
      if {[$out getNet] ne "NULL"} {
        lappend found {*}[loads [$out getNet]]
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found $bterm
    }
  }
  return $found
}

proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set source [[$driver getInst] findITerm A]
    if {$source eq "NULL"} {
      set source [[$driver getInst] findITerm CLK]
    }
    if {$source eq "NULL"} break
    set net [$source getNet]
  }
  return ""
}

# Spare flops stay out of every chain, but those that a metal change took
# into its logic (CHAIN_SPARES), which must be on one.
set chain_spares [expr {[info exists ::env(CHAIN_SPARES)] ? $::env(CHAIN_SPARES) : {}}]
set flops {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match SDF* [[$inst getMaster] getName]] && (![string match spare_* $name] || $name in $chain_spares)} {
    dict set flops $name [clock_port $inst]
  }
}
set seen {}
set lengths {}
set broken {}
for {set chain 0} {$chain <= $core_chains} {incr chain} {
  set domain [expr {$chain < $core_chains ? "core_clk" : "ring_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set partitions {}
  set length 0
  set last ""
  set done 0
  while {$net ne "NULL" && !$done} {
    set next ""
    foreach load [loads $net] {
      if {[$load getTypeName] eq "dbBTerm"} {
        if {[$load getName] eq "scan_out\[$chain\]"} {
          set done 1
        }
      } elseif {[[$load getMTerm] getName] in [list SI "scan_in\[$chain\]"]} {
        set next $load
      }
    }
    if {$done} break
    if {$next eq ""} break
    set inst [$next getInst]
    if {[[$inst getMaster] getName] eq "nhu_replica"} {
      lappend partitions [$inst getName]
      set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
      continue
    }
    set last [$inst getName]
    if {[string match spare_* $last] && $last ni $chain_spares} {
      lappend broken "chain $chain passes spare $last"
      break
    }
    if {[dict exists $seen $last] || [dict get $flops $last] ne $domain} {
      lappend broken "chain $chain meets $last"
      break
    }
    dict set seen $last $chain
    incr length
    set net [[$inst findITerm QN] getNet]
  }
  if {!$done} {
    lappend broken "chain $chain stops after [expr {$last eq "" ? [lindex [concat scan_in $partitions] end] : $last}]"
  }
  set wanted [expr {$chain < $core_chains ? {u_replica0 u_replica1 u_replica2 u_replica3} : {}}]
  if {$partitions ne $wanted} {
    lappend broken "chain $chain passes [expr {[llength $partitions] ? $partitions : "no partition"}]"
  }
  if {[string match *first_stage* $last]} {
    lappend broken "chain $chain ends on $last"
  }
  lappend lengths $length
}
set outside [expr {[dict size $flops] - [dict size $seen]}]
set core_lengths [lrange $lengths 0 end-1]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
check scan_chains [expr {[llength $broken] == 0 && $outside == 0 && $spread <= 1}] \
  "lengths $lengths, $outside scan flops outside the chains [join [lrange $broken 0 3] {, }]"

# scan_en reaches every scan flop and the test enable of every clock gate
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    dict set gates [$inst getName] 1
  }
}
set enabled {}
foreach load [loads [$block findNet scan_en]] {
  if {[$load getTypeName] eq "dbITerm" && [[$load getMTerm] getName] eq "SE"} {
    dict set enabled [[$load getInst] getName] 1
  }
}
set missing [expr {[dict size $flops] + [dict size $gates] - [dict size $enabled]}]
check scan_enable [expr {$missing == 0}] \
  "scan_en reaches [dict size $enabled] SE pins of [dict size $flops] scan flops and [dict size $gates] clock gates"

puts [expr {$failures ? "check_top_floorplan: $failures checks failed" : "check_top_floorplan: all checks passed"}]
exit [expr {$failures ? 1 : 0}]

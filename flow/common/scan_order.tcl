# Chains are ordered again once the tree is built, so that a hop stays on
# one clock leaf or runs from a later leaf to an earlier one and needs less
# hold delay. It runs ahead of the repair after the tree, so that repair
# sees the new hops. Only the level's own flops between fixed points move,
# so the order between levels stays.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# clock and mean of the early and late rising clock arrival at one corner
proc scan_clock_arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\((\S+) \^\) r\s+([-\d.]+):([-\d.]+)} $text -> clock early late]} {
    utl::error FLW 181 "no rising clock arrival at $pin"
  }
  list $clock [expr {($early + $late) / 2.0}]
}

# Scan loads of a net: a flop's scan input with the buffers on the way that
# serve it alone, a partition's scan input, a scan output port, or the input
# of the buffers that go to it alone. Buffers that repair put on a flop's
# output for its other loads are followed, and stay where they are.
proc scan_sinks {net} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend sinks [list port $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[string match SDF* [$master getName]] && $pin eq "SI"} {
      lappend sinks [list flop $inst]
    } elseif {[$master isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend sinks [list pin $iterm]
      }
    } elseif {[regexp {^(BUF|HB)} [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} continue
      set ports [lsearch -all -inline [lmap bterm [$output getBTerms] {$bterm getName}] scan_out*]
      set alone [expr {[llength [$output getITerms]] + [llength [$output getBTerms]] == 2}]
      if {[llength $ports] && [llength [$output getITerms]] == 1} {
        lappend sinks [list pin $iterm]
        continue
      }
      set beyond [scan_sinks $output]

      # A buffer that serves only the way to the scan output moves with it,
      # and one that serves only a hop goes with the hop. A buffer ahead of
      # one that also drives logic serves that logic too, so a sink found
      # through a shared buffer is marked and claims no buffer before it.
      lassign [lindex $beyond 0] kind object cells shared
      if {!$alone || [llength $beyond] != 1} {
        foreach entry $beyond {
          lassign $entry kind object cells
          lappend sinks [list $kind $object $cells shared]
        }
      } elseif {$shared ne ""} {
        lappend sinks {*}$beyond
      } elseif {$kind eq "flop"} {
        lappend sinks [list flop $object [concat [list $inst] $cells]]
      } elseif {$kind eq "pin" && ![[[$object getInst] getMaster] isBlock]} {
        lappend sinks [list pin $iterm]
      } else {
        lappend sinks {*}$beyond
      }
    }
  }
  return $sinks
}

# a chain as a list of segments {head net, flops, sink after the last flop,
# buffers that serve single hops}
proc scan_trace {block chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 182 "scan_in\[$chain\] is missing or unconnected"
  }
  set head [$port getNet]
  set net $head
  set flops {}
  set cells {}
  set segments {}
  set steps 0
  while 1 {
    if {[incr steps] > [llength [$block getInsts]]} {
      utl::error FLW 183 "scan chain $chain runs in a loop"
    }
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      utl::error FLW 184 "scan chain $chain has [llength $sinks] scan loads on net [$net getName], one expected"
    }
    lassign [lindex $sinks 0] kind object hop_cells
    if {$kind eq "flop"} {
      lappend flops $object
      lappend cells {*}$hop_cells
      set net [[$object findITerm QN] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 185 "scan chain $chain stops at [$object getName]"
      }
      continue
    }
    lappend segments [list $head $flops $object $cells]
    set flops {}
    set cells {}
    if {$kind eq "pin" && [[[$object getInst] getMaster] isBlock]} {
      set inst [$object getInst]
      set head [[$inst findITerm [string map {scan_in scan_out} [[$object getMTerm] getName]]] getNet]
      set net $head
      continue
    }

    # the end: the scan output port, or the buffers that drive it
    set end $object
    while {[$end getTypeName] eq "dbITerm"} {
      set output [[[$end getInst] findITerm Y] getNet]
      set next [lindex [$output getBTerms] 0]
      foreach iterm [$output getITerms] {
        if {$next eq "" && [$iterm isInputSignal]} {
          set next $iterm
        }
      }
      if {$next eq ""} {
        utl::error FLW 186 "scan chain $chain ends at [$output getName]"
      }
      set end $next
    }
    if {[$end getName] ne "scan_out\[$chain\]"} {
      utl::error FLW 186 "scan chain $chain ends at [$end getName]"
    }
    return $segments
  }
}

# location of a net's driver, a sink or a flop, in database units
proc scan_point {object} {
  switch [$object getTypeName] {
    dbInst {
      set box [$object getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    dbITerm {
      lassign [$object getAvgXY] found x y
      if {!$found} {
        return [scan_point [$object getInst]]
      }
      return [list $x $y]
    }
    dbBTerm {
      set box [[lindex [$object getBPins] 0] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    dbNet {
      foreach bterm [$object getBTerms] {
        return [scan_point $bterm]
      }
      foreach iterm [$object getITerms] {
        if {[$iterm isOutputSignal]} {
          return [scan_point $iterm]
        }
      }
    }
  }
  utl::error FLW 187 "no location for [$object getName]"
}

# buffers whose output drives nothing
proc scan_idle_buffers {block} {
  set names {}
  foreach inst [$block getInsts] {
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc scan_distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# clock leaf of every scan flop and the leaf's mean arrival at both corners
set leaf_of [dict create]
set clock_of [dict create]
set sums [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  # spare flops stand on no chain
  if {[string match spare_* [$inst getName]]} continue
  set leaf [[[$inst findITerm CLK] getNet] getName]
  dict set leaf_of [$inst getName] $leaf
  foreach corner {slow fast} {
    lassign [scan_clock_arrival [$inst getName]/CLK $corner] clock value
    dict set clock_of $leaf $clock
    dict update sums $leaf,$corner entry {
      lappend entry $value
    }
  }
}
set arrival [dict create]
dict for {key values} $sums {
  dict set arrival $key [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set leaves [llength [lsort -unique [dict values $leaf_of]]]

# hops, hops across leaves, hops into a later leaf at either corner, the
# worst of those in ps, and wire in um
proc scan_figures {segments} {
  upvar leaf_of leaf_of arrival arrival dbu dbu
  set hops 0
  set crossing 0
  set late 0
  set worst 0.0
  set wire 0
  foreach segment $segments {
    lassign $segment head flops sink
    if {[llength $flops] == 0} continue
    set points [list [scan_point $head]]
    set previous ""
    foreach inst $flops {
      lappend points [scan_point $inst]
      set leaf [dict get $leaf_of [$inst getName]]
      if {$previous ne ""} {
        incr hops
        if {$leaf ne $previous} {
          incr crossing
          set skew [tcl::mathfunc::max {*}[lmap corner {slow fast} {
            expr {[dict get $arrival $leaf,$corner] - [dict get $arrival $previous,$corner]}
          }]]
          if {$skew > 0.0} {
            incr late
            set worst [expr {max($worst, $skew)}]
          }
        }
      }
      set previous $leaf
    }
    lappend points [scan_point $sink]
    for {set index 1} {$index < [llength $points]} {incr index} {
      incr wire [scan_distance [lindex $points $index-1] [lindex $points $index]]
    }
  }
  list $hops $crossing $late $worst [expr {$wire / double($dbu)}]
}

# Leaves are taken latest first. A leaf may go ahead of a later one by the
# tolerance, so that nearby leaves of almost equal arrival join up without a
# long wire; every hop into a later leaf is then at most that much late.
set tolerance [expr {[info exists ::env(SCAN_ORDER_TOLERANCE_PS)] ? $::env(SCAN_ORDER_TOLERANCE_PS) : 5.0}]

proc scan_order {head flops tolerance} {
  upvar leaf_of leaf_of arrival arrival
  set groups [dict create]
  foreach inst $flops {
    dict lappend groups [dict get $leaf_of [$inst getName]] [list $inst [scan_point $inst]]
  }
  set position [scan_point $head]
  set order {}
  while {[dict size $groups]} {
    set latest [dict create]
    foreach corner {slow fast} {
      dict set latest $corner [tcl::mathfunc::max {*}[lmap leaf [dict keys $groups] {dict get $arrival $leaf,$corner}]]
    }
    set behind [dict create]
    foreach leaf [dict keys $groups] {
      dict set behind $leaf [tcl::mathfunc::max {*}[lmap corner {slow fast} {
        expr {[dict get $latest $corner] - [dict get $arrival $leaf,$corner]}
      }]]
    }
    set limit [expr {[tcl::mathfunc::min {*}[dict values $behind]] + $tolerance}]

    # the nearest leaf within the limit
    set best ""
    dict for {leaf members} $groups {
      if {[dict get $behind $leaf] > $limit} continue
      foreach member $members {
        set distance [scan_distance $position [lindex $member 1]]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list $leaf $distance]
        }
      }
    }

    # nearest neighbour walk through the leaf
    set members [dict get $groups [lindex $best 0]]
    dict unset groups [lindex $best 0]
    while {[llength $members]} {
      set nearest 0
      for {set index 1} {$index < [llength $members]} {incr index} {
        if {[scan_distance $position [lindex $members $index 1]] < [scan_distance $position [lindex $members $nearest 1]]} {
          set nearest $index
        }
      }
      lassign [lindex $members $nearest] inst position
      lappend order $inst
      set members [lreplace $members $nearest $nearest]
    }
  }
  return $order
}

# The scan output buffer of a partition is dont-touch, so the flag is lifted
# for the reconnection alone.
proc scan_connect {iterm net} {
  set inst [$iterm getInst]
  set kept [list [$inst isDoNotTouch] [$net isDoNotTouch]]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend kept [$old isDoNotTouch]
    $old setDoNotTouch 0
  }
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch [lindex $kept 0]
  $net setDoNotTouch [lindex $kept 1]
  if {$old ne "NULL"} {
    $old setDoNotTouch [lindex $kept 2]
  }
}

# chains as stitched
set chains 0
while {[$block findBTerm "scan_out\[$chains\]"] ne "NULL"} {
  incr chains
}
if {$chains == 0} {
  utl::error FLW 188 "no scan_out port"
}
set traced [dict create]
set before [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
  dict set traced $chain [scan_trace $block $chain]
  dict set before $chain [scan_figures [dict get $traced $chain]]
}

# The last segments of chains on the same clocks form a pool. Its leaves are
# dealt to those chains whole, south to north by their centre, each chain
# keeping its length, so that a leaf is cut only where a chain is full.
set pools [dict create]
dict for {chain segments} $traced {
  set flops [lindex $segments end 1]
  if {[llength $flops] == 0} continue
  set clocks [lsort -unique [lmap inst $flops {dict get $clock_of [dict get $leaf_of [$inst getName]]}]]
  dict lappend pools $clocks $chain
}
set dealt [dict create]
dict for {clocks members} $pools {
  set groups [dict create]
  set centres {}
  foreach chain $members {
    set heights {}
    foreach inst [lindex [dict get $traced $chain] end 1] {
      set height [lindex [scan_point $inst] 1]
      dict lappend groups [dict get $leaf_of [$inst getName]] [list $inst $height]
      lappend heights $height
    }
    lappend centres [list $chain [expr {[tcl::mathop::+ {*}$heights] / double([llength $heights])}]]
  }
  set leaves_by_height {}
  dict for {leaf group} $groups {
    set height [expr {[tcl::mathop::+ {*}[lmap entry $group {lindex $entry 1}]] / double([llength $group])}]
    lappend leaves_by_height [list $leaf $height]
  }
  set pool {}
  foreach entry [lsort -real -index 1 $leaves_by_height] {
    foreach member [lsort -integer -index 1 [dict get $groups [lindex $entry 0]]] {
      lappend pool [lindex $member 0]
    }
  }
  foreach entry [lsort -real -index 1 $centres] {
    set chain [lindex $entry 0]
    set length [llength [lindex [dict get $traced $chain] end 1]]
    dict set dealt $chain [lrange $pool 0 $length-1]
    set pool [lrange $pool $length end]
  }
}

set plan [dict create]
dict for {chain segments} $traced {
  set ordered {}
  set index 0
  foreach segment $segments {
    lassign $segment head flops sink
    set last [expr {[incr index] == [llength $segments]}]
    if {$last && [dict exists $dealt $chain]} {
      set flops [dict get $dealt $chain]
    }
    set order [scan_order $head $flops $tolerance]

    # no chain may end on a synchronizer's first stage
    if {$last && [llength $order] && [string match *first_stage* [[lindex $order end] getName]]} {
      for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
        if {![string match *first_stage* [[lindex $order $position] getName]]} break
      }
      if {$position < 0} {
        utl::error FLW 189 "scan chain $chain holds only synchronizer first stages"
      }
      set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]
    }
    lappend ordered [list $head $order $sink]
  }
  dict set plan $chain $ordered
}

# stitch again
set idle [scan_idle_buffers $block]
dict for {chain segments} $plan {
  foreach segment $segments {
    lassign $segment head flops sink
    if {[llength $flops] == 0} continue
    set previous $head
    foreach inst $flops {
      scan_connect [$inst findITerm SI] $previous
      set previous [[$inst findITerm QN] getNet]
    }
    if {[$sink getTypeName] eq "dbBTerm"} {
      $sink disconnect
      $sink connect $previous
    } else {
      scan_connect $sink $previous
    }
  }
}

# Buffers that served single hops of the old order now drive nothing, and
# go with their nets.
set removed 0
set touched {}
dict for {chain segments} $traced {
  foreach segment $segments {
    foreach cell [lindex $segment 3] {
      if {[$cell isDoNotTouch]} {
        utl::error FLW 197 "[$cell getName] on a scan hop is dont-touch"
      }
      foreach iterm [$cell getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend touched [$iterm getNet]
        }
      }
      odb::dbInst_destroy $cell
      incr removed
    }
  }
}
foreach net [lsort -unique $touched] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# a bad input for the check below edits the database here
if {[info exists ::env(SCAN_ORDER_EDIT)] && $::env(SCAN_ORDER_EDIT) ne ""} {
  source $::env(SCAN_ORDER_EDIT)
}

# No signal net may be left with loads and no driver, as a buffer of an old
# hop that also fed logic would leave it.
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} continue
  set driven 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set driven 1
    }
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driven 1
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads && !$driven} {
    utl::error FLW 198 "[$net getName] has [expr {$loads}] loads and no driver after the chains were ordered"
  }
}

# No buffer may lose its load. Every chain must trace again to exactly the
# planned flops and ends, through its buffer to its own scan output, and
# every scan flop of the level must stand on one chain.
set stranded {}
foreach name [scan_idle_buffers $block] {
  if {$name ni $idle} {
    lappend stranded $name
  }
}
if {[llength $stranded]} {
  utl::error FLW 190 "[llength $stranded] buffers lost their loads: [lrange $stranded 0 4]"
}
set chained 0
set after [dict create]
dict for {chain segments} $plan {
  set retraced [scan_trace $block $chain]
  if {[llength $retraced] != [llength $segments]} {
    utl::error FLW 191 "scan chain $chain has [llength $retraced] segments, [llength $segments] planned"
  }
  foreach segment $segments found $retraced {
    set planned [lmap inst [lindex $segment 1] {$inst getName}]
    set names [lmap inst [lindex $found 1] {$inst getName}]
    if {$names ne $planned || [[lindex $found 2] getName] ne [[lindex $segment 2] getName]} {
      utl::error FLW 192 "scan chain $chain traces [llength $names] flops to [[lindex $found 2] getName],\
        [llength $planned] planned to [[lindex $segment 2] getName]"
    }
    incr chained [llength $names]
  }
  if {[string match *first_stage* [lindex $names end]]} {
    utl::error FLW 193 "scan chain $chain ends on [lindex $names end]"
  }
  dict set after $chain [scan_figures $retraced]
}
if {$chained != [dict size $leaf_of]} {
  utl::error FLW 194 "$chained of [dict size $leaf_of] scan flops stand on a chain"
}
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/scan_order.txt w]
puts $report [format "%-6s %-7s %5s %6s %9s %13s %8s %9s" chain stage flops hops crossing early_to_late worst_ps wire_um]
set totals [dict create]
foreach stage {before after} {
  foreach key {hops crossing late wire} {
    dict set totals $stage,$key 0
  }
}
dict for {chain segments} $plan {
  set flops [tcl::mathop::+ {*}[lmap segment $segments {llength [lindex $segment 1]}]]
  foreach stage {before after} {
    lassign [dict get [set $stage] $chain] hops crossing late worst wire
    puts $report [format "%-6d %-7s %5d %6d %9d %13d %8.1f %9.1f" $chain $stage $flops $hops $crossing $late $worst $wire]
    foreach key {hops crossing late wire} value [list $hops $crossing $late $wire] {
      dict set totals $stage,$key [expr {[dict get $totals $stage,$key] + $value}]
    }
  }
}
close $report
foreach stage {before after} {
  utl::info FLW 195 [format "scan order %s: %d hops, %d across leaves, %d into a later leaf, %.0f um of wire" $stage \
    [dict get $totals $stage,hops] [dict get $totals $stage,crossing] [dict get $totals $stage,late] [dict get $totals $stage,wire]]
}
utl::info FLW 196 "scan order: $chained flops on $leaves clock leaves in $chains chains, tolerance $tolerance ps,\
  $removed buffers of the old hops removed"

# the chain report follows the database
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {chain segments} $plan {
  foreach segment $segments {
    foreach inst [lindex $segment 1] {
      puts $report "$chain [$inst getName]"
    }
  }
}
close $report

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

# mean of the early and late rising arrival at one corner
proc arrival {pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\^\) r\s+([-\d.]+):([-\d.]+)} $text -> early late]} {
    utl::error FLW 161 "no rising clock arrival at $pin"
  }
  expr {($early + $late) / 2.0}
}

proc mean_arrival {pins corner} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [arrival $pin $corner]}]
  }
  expr {$total / [llength $pins]}
}

# nets of a tree below its tap, through the buffers that the builder placed
proc tree_nets {tap} {
  set block [ord::get_db_block]
  set nets {}
  set front [list [[[$block findInst $tap] findITerm Y] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      lappend nets [$net getName]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        }
      }
    }
    set front $next
  }
  return $nets
}

# Each clock gate moves up its tree, or above its tap, to the net at which
# its registers meet the free registers at both corners. Twelve nets are
# tried, the nearest first by their slow arrival at the driver.
proc raise_gate {gate tap free_pins gated_pins} {
  set block [ord::get_db_block]
  set clock_pin [[$block findInst $gate] findITerm CLK]
  set targets {}
  foreach corner {slow fast} {
    set depth [expr {[mean_arrival $gated_pins $corner] - [arrival $gate/CLK $corner]}]
    dict set targets $corner [expr {[mean_arrival $free_pins $corner] - $depth}]
  }

  set ranked {}
  set above [[[[ord::get_db_block] findInst $tap] findITerm A] getNet]
  foreach name [concat [list [$above getName]] [tree_nets $tap]] {
    set driver [[[$block findNet $name] getFirstOutput] getInst]
    set error [expr {abs([arrival [$driver getName]/Y slow] - [dict get $targets slow])}]
    lappend ranked [list $error $name]
  }
  set best {}
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 11] {
    set name [lindex $entry 1]
    $clock_pin connect [$block findNet $name]
    estimate_parasitics -placement
    set error 0.0
    foreach corner {slow fast} {
      set error [expr {max($error, abs([arrival $gate/CLK $corner] - [dict get $targets $corner]))}]
    }
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $name]
    }
  }
  $clock_pin connect [$block findNet [lindex $best 1]]
  estimate_parasitics -placement
  utl::info FLW 166 [format "%s hangs on %s, %.1f ps from its target" $gate [lindex $best 1] [lindex $best 0]]
}

# Buffers go in ahead of the load pin, one at a time, until the group's mean
# arrival at the slow corner is within half a buffer of the target. The
# buffers are SLVT, whose delay falls least at the fast corner.
proc delay_group {label load_pin pins target} {
  set inst [[ord::get_db_block] findInst [lindex [split $load_pin /] 0]]
  lassign [$inst getLocation] x y
  set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  set mean [mean_arrival $pins slow]
  set step 20.0
  set count 0
  while {$target - $mean > $step / 2.0} {
    if {$count == 40} {
      utl::error FLW 162 "$label still [format %.1f [expr {$target - $mean}]] ps early after $count delay buffers"
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_SL -load_pins $load_pin -location $location \
      -buffer_name ${label}_delay -net_name ${label}_delay_out
    estimate_parasitics -placement
    set later [mean_arrival $pins slow]
    set step [expr {$later - $mean}]
    set mean $later
    incr count
  }
  utl::info FLW 163 [format "%s: %d delay buffers, mean arrival %.1f ps for %.1f ps" $label $count $mean $target]
}

# The partition's view gives the insertion delay behind its clock pin, as
# the shortest and the longest tree path over the slew at the pin. The top
# aims at the longest, at the slew that the trunk delivers. Aimed at the
# middle, the top's registers came 30 to 45 ps before the partitions' at
# both corners in flat timing of the routed levels, and lane inputs missed
# hold at FF.
proc view_insertion {lib slew} {
  set channel [open $lib]
  set lines [split [read $channel] \n]
  close $channel
  set indexes {}
  set tables {}
  set template ""
  set type ""
  foreach line $lines {
    if {[regexp {lu_table_template\((\w+)\)} $line -> template]} continue
    if {$template ne "" && [regexp {index_1\("([^"]+)"\)} $line -> index]} {
      dict set indexes $template [split [string map {" " ""} $index] ,]
      set template ""
    }
    if {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> type]} continue
    if {$type ne "" && [regexp {cell_rise\((\w+)\)} $line -> table]} continue
    if {$type ne "" && [regexp {values\("([^"]+)"\)} $line -> row]} {
      dict set tables $type [list $table [split [string map {" " ""} $row] ,]]
      set type ""
    }
  }
  if {[dict size $tables] != 2} {
    utl::error FLW 164 "$lib gives no clock tree path of core_clk"
  }
  set values [dict create]
  dict for {type entry} $tables {
    lassign $entry table row
    set column 0
    if {[dict exists $indexes $table]} {
      set index [dict get $indexes $table]
      for {set point 1} {$point < [llength $index]} {incr point} {
        if {abs([lindex $index $point] - $slew) < abs([lindex $index $column] - $slew)} {
          set column $point
        }
      }
    }
    dict set values $type [lindex $row $column]
  }
  dict get $values max
}

# clock gates level with the free registers of their clock, and free
# registers that are still early wait for the gated ones
foreach {clock tap} {core_clk clk_core_tap ring_clk clk_ring_tap} {
  set free [dict get $::register_pins $clock]
  dict for {gate pins} [dict get $::gated_pins $clock] {
    raise_gate $gate $tap $free $pins
  }
  set gated [concat {*}[dict values [dict get $::gated_pins $clock]]]
  delay_group $tap $tap/A $free [mean_arrival $gated slow]
}

# registers of the top against the partitions at the slow corner
set replica_pins [lmap inst [get_cells -filter "ref_name == nhu_replica" *] {format %s/core_clk [get_full_name $inst]}]
set pin_slew [get_property [get_pins [lindex $replica_pins 0]] slew_max]
set insertion [dict create slow [view_insertion $::env(NHU_REPLICA_SLOW_LIB) $pin_slew] \
  fast [view_insertion $::env(NHU_REPLICA_FAST_LIB) $pin_slew]]
set registers [concat [dict get $::register_pins core_clk] {*}[dict values [dict get $::gated_pins core_clk]]]
# TOP_BALANCE_LATE_PS aims the top's registers that much after the
# partitions' view at SS, where flat timing finds the view early.
set late [expr {[info exists ::env(TOP_BALANCE_LATE_PS)] ? $::env(TOP_BALANCE_LATE_PS) : 0.0}]
set replica_arrival [expr {[mean_arrival $replica_pins slow] + [dict get $insertion slow] + $late}]
set register_arrival [mean_arrival $registers slow]
utl::info FLW 165 [format "before balance at SS: partitions %.1f ps (%.1f ps inside), registers %.1f ps" \
  $replica_arrival [dict get $insertion slow] $register_arrival]
if {$replica_arrival > $register_arrival} {
  delay_group clk_core_tap clk_core_tap/A $registers $replica_arrival
} else {
  delay_group clk_trunk clk_trunk_1/A $replica_pins [expr {$register_arrival - [dict get $insertion slow]}]
}
global_connect
detailed_placement
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/4_cts_balance.txt w]
foreach corner {slow fast} {
  puts $report [format "%s: partitions %.1f ps, core registers %.1f ps, ring registers %.1f ps" $corner \
    [expr {[mean_arrival $replica_pins $corner] + [dict get $insertion $corner]}] [mean_arrival $registers $corner] \
    [mean_arrival [dict get $::register_pins ring_clk] $corner]]
  dict for {clock gates} $::gated_pins {
    dict for {gate pins} $gates {
      puts $report [format "  %s %.1f ps" $gate [mean_arrival $pins $corner]]
    }
  }
}
close $report

# port budgets follow the tree
set ::clock_tree_built 1
if {[info exists ::env(NHU_TIMING_SDC)]} {
  source $::env(FLOW_COMMON)/timing_setup.tcl
} else {
  read_sdc $::env(NHU_TOP_SDC)
}
estimate_parasitics -placement

repair_timing_helper

# The core scan outputs are timed from the mean register arrival. Across both
# levels that mean is set by the partitions' registers, which the FF corner
# clocks about 40 ps after the top's own, and the ends of the chains lie in
# the top. Two buffers at each of these ports hold that difference.
set hold_buffer BUFx2_ASAP7_75t_[expr {[info exists ::env(PORT_BUFFER_VT)] ? $::env(PORT_BUFFER_VT) : "R"}]
foreach chain {0 1 2 3 4 5 6 7} {
  foreach step {1 2} {
    insert_buffer -buffer_cell $hold_buffer -net [get_nets -of_objects [get_ports "scan_out\[$chain\]"]] \
      -buffer_name scan_out_hold_${chain}_$step -net_name scan_out_hold_${chain}_$step
  }
}

# The hold checks at the partitions' lane inputs lost about 20 ps between the
# global route's parasitics and the extracted ones, more than the repair's
# margin, so each lane input gets four buffers ahead of its partition pin.
# The valid inputs get eight, because inside the partition they enable
# clock gates, whose hold requirement is the larger. These paths have over
# 150 ps of setup slack at 1.0 GHz. The 1.2 GHz grade sets LANE_HOLD_CHAINS
# to 0 and repairs lane hold inside the partition instead.
if {![info exists ::env(LANE_HOLD_CHAINS)] || $::env(LANE_HOLD_CHAINS)} {
  foreach iterm [get_pins -of_objects [get_cells -filter "ref_name == nhu_replica" *] -filter "direction == input"] {
    set name [get_full_name $iterm]
    if {![string match */lane_req_* $name]} continue
    set count [expr {[string match */lane_req_valid* $name] ? 8 : 4}]
    for {set step 1} {$step <= $count} {incr step} {
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $name] \
        -buffer_name lane_hold_$step -net_name lane_hold_$step
    }
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/4_cts_timing.rpt
report_clock_latency -digits 1 > $report
foreach corner {slow fast} {
  report_checks -scene $corner -path_delay max -group_path_count 5 -digits 1 >> $report
  report_checks -scene $corner -path_delay min -group_path_count 5 -digits 1 >> $report
}
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report

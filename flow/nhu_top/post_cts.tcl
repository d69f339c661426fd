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
proc raise_gate {gate tap free_pins gated_pins {above_too 1}} {
  set block [ord::get_db_block]
  set clock_pin [[$block findInst $gate] findITerm CLK]
  set targets {}
  foreach corner {slow fast} {
    set depth [expr {[mean_arrival $gated_pins $corner] - [arrival $gate/CLK $corner]}]
    dict set targets $corner [expr {[mean_arrival $free_pins $corner] - $depth}]
  }

  set ranked {}
  set above [[[[ord::get_db_block] findInst $tap] findITerm A] getNet]
  set names [tree_nets $tap]
  if {$above_too} {
    set names [concat [list [$above getName]] $names]
  }
  foreach name $names {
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

# mean register latency of the partition at one corner, from its view's
# table at the slew that the trunk delivers
proc view_mean_insertion {lib slew} {
  set table [file rootname $lib].insertion
  if {![file exists $table]} {
    utl::error FLW 167 "$table is missing"
  }
  set channel [open $table]
  set rows [lmap line [split [string trim [read $channel]] \n] {lrange $line 0 1}]
  close $channel
  set best ""
  foreach row $rows {
    set off [expr {abs([lindex $row 0] - $slew)}]
    if {$best eq "" || $off < [lindex $best 0]} {
      set best [list $off [lindex $row 1]]
    }
  }
  lindex $best 1
}

set trunk_taps [expr {[info exists ::env(TOP_TRUNK_TAPS)] && $::env(TOP_TRUNK_TAPS)}]

# clock gates level with the free registers of their clock, and free
# registers that are still early wait for the gated ones
set balanced {core_clk clk_core_tap ring_clk clk_ring_tap}
if {$trunk_taps} {
  set balanced {ring_clk clk_ring_tap}
}
foreach {clock tap} $balanced {
  set free [dict get $::register_pins $clock]
  dict for {gate pins} [dict get $::gated_pins $clock] {
    raise_gate $gate $tap $free $pins
  }
  set gated [concat {*}[dict values [dict get $::gated_pins $clock]]]
  delay_group $tap $tap/A $free [mean_arrival $gated slow]
}

set replica_pins [lmap inst [get_cells -filter "ref_name == nhu_replica" *] {format %s/core_clk [get_full_name $inst]}]
set pin_slew [get_property [get_pins [lindex $replica_pins 0]] slew_max]
proc replica_mean {corner} {
  set pins [lmap inst [get_cells -filter "ref_name == nhu_replica" *] {format %s/core_clk [get_full_name $inst]}]
  set slew [get_property [get_pins [lindex $pins 0]] slew_max]
  set lib [expr {$corner eq "slow" ? $::env(NHU_REPLICA_SLOW_LIB) : $::env(NHU_REPLICA_FAST_LIB)}]
  expr {[mean_arrival $pins $corner] + [view_mean_insertion $lib $slew]}
}

# With trunk taps, the gates of each tap first meet that tap's free
# registers. Each tap stays on the trunk run into its own partition: a tap
# hung on a far run was timed 30 to 40 ps late before routing, because the
# estimate prices the trunk's long M6 and M7 runs high.
if {$trunk_taps} {
  set gated_core [dict get $::gated_pins core_clk]
  dict for {tap free} $::tap_registers {
    set pins $free
    dict for {gate gate_tap} $::gate_taps {
      if {$gate_tap ne $tap} continue
      raise_gate $gate $tap $free [dict get $gated_core $gate] 0
      lappend pins {*}[dict get $gated_core $gate]
    }
    dict set tap_pins $tap $pins
  }

  # trunk nets are do-not-touch for repair, so a tap connects around that
  proc tap_disconnect {input} {
    set old [$input getNet]
    if {$old ne "NULL"} {
      set kept [$old isDoNotTouch]
      $old setDoNotTouch 0
      $input disconnect
      $old setDoNotTouch $kept
    }
  }

  proc delay_master {delay} {
    if {[regexp {^(\w+)_(SL|R)$} $delay -> size vt]} {
      return ${size}_ASAP7_75t_$vt
    }
    return ${delay}_ASAP7_75t_L
  }

  proc tap_connect {input name} {
    tap_disconnect $input
    set net [[ord::get_db_block] findNet $name]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    $input connect $net
    $net setDoNotTouch $kept
  }

  dict for {tap pins} $tap_pins {
    set input [[$block findInst $tap] findITerm A]

    # A tap's tree is shallower than the partitions'. Up to eight LVT
    # buffers ahead of the tap, of one size, and a smaller tap make up the
    # rest, and the choice nearest at both corners is kept.
    set tap_inst [$block findInst $tap]
    set tap_sizes {BUFx12f BUFx8 BUFx6f BUFx4}
    set delay_sizes {BUFx2 BUFx3 BUFx4}
    # TOP_TAP_DELAY_VTS adds delay buffers of other thresholds to the trials
    if {[info exists ::env(TOP_TAP_DELAY_VTS)]} {
      set delay_sizes {}
      foreach vt $::env(TOP_TAP_DELAY_VTS) {
        foreach delay {BUFx2 BUFx3 BUFx4} {
          lappend delay_sizes [expr {$vt eq "L" ? $delay : "${delay}_$vt"}]
        }
      }
    }
    set trials {}
    for {set count 0} {$count <= 8} {incr count} {
      if {$count} {
        set net [$input getNet]
        lassign [$tap_inst getLocation] x y
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] ${tap}_delay_$count]
        set output [odb::dbNet_create $block ${tap}_delay_${count}_out]
        $output setSigType CLOCK
        tap_connect [$buffer findITerm A] [$net getName]
        tap_connect $input ${tap}_delay_${count}_out
        [$buffer findITerm Y] connect $output
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
      }
      foreach delay $delay_sizes {
        for {set index 1} {$index <= $count} {incr index} {
          [$block findInst ${tap}_delay_$index] swapMaster [[ord::get_db] findMaster [delay_master $delay]]
        }
        foreach size $tap_sizes {
          $tap_inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
          estimate_parasitics -placement
          set error 0.0
          foreach corner {slow fast} {
            set error [expr {max($error, abs([mean_arrival $pins $corner] - [replica_mean $corner]))}]
          }
          lappend trials [list $error $count $size $delay]
        }
        if {!$count} break
      }
    }
    lassign [lindex [lsort -real -index 0 $trials] 0] error keep size delay
    for {} {$count > $keep + 1} {incr count -1} {
      set buffer [$block findInst ${tap}_delay_[expr {$count - 1}]]
      set before [[[$buffer findITerm A] getNet] getName]
      set output [$block findNet ${tap}_delay_[expr {$count - 1}]_out]
      tap_connect $input $before
      tap_disconnect [$buffer findITerm A]
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
    }
    $tap_inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_L]
    for {set index 1} {$index <= $keep} {incr index} {
      [$block findInst ${tap}_delay_$index] swapMaster [[ord::get_db] findMaster [delay_master $delay]]
    }
    estimate_parasitics -placement
    utl::info FLW 169 [format "%s: %s with %d delay buffers %s, %.1f ps from the partitions' mean" $tap $size $keep $delay $error]
  }
}

# registers of the top against the partitions at the slow corner
set insertion [dict create slow [view_insertion $::env(NHU_REPLICA_SLOW_LIB) $pin_slew] \
  fast [view_insertion $::env(NHU_REPLICA_FAST_LIB) $pin_slew]]
set registers [concat [dict get $::register_pins core_clk] {*}[dict values [dict get $::gated_pins core_clk]]]
if {!$trunk_taps} {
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
}
global_connect
detailed_placement
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/4_cts_balance.txt w]
foreach corner {slow fast} {
  puts $report [format "%s: partitions %.1f ps, core registers %.1f ps, ring registers %.1f ps" $corner \
    [expr {[mean_arrival $replica_pins $corner] + [dict get $insertion $corner]}] [mean_arrival $registers $corner] \
    [mean_arrival [dict get $::register_pins ring_clk] $corner]]
  if {$trunk_taps} {
    puts $report [format "  partitions' mean %.1f ps at a pin slew of %.1f ps" [replica_mean $corner] $pin_slew]
    dict for {tap pins} $tap_pins {
      puts $report [format "  %s %.1f ps, %d registers" $tap [mean_arrival $pins $corner] [llength $pins]]
    }
  }
  dict for {clock gates} $::gated_pins {
    dict for {gate pins} $gates {
      puts $report [format "  %s %.1f ps" $gate [mean_arrival $pins $corner]]
    }
  }
}
close $report

# chains ordered again on the finished tree
if {[info exists ::env(SCAN_ORDER_AFTER_TREE)] && $::env(SCAN_ORDER_AFTER_TREE)} {
  source $::env(FLOW_COMMON)/scan_order.tcl
}

# port budgets follow the tree
set ::clock_tree_built 1
if {[info exists ::env(NHU_TIMING_SDC)]} {
  source $::env(FLOW_COMMON)/timing_setup.tcl
} else {
  read_sdc $::env(NHU_TOP_SDC)
}
estimate_parasitics -placement

if {[info exists ::env(NHU_REPAIR_TOOL_TCL)]} {
  source $::env(NHU_REPAIR_TOOL_TCL)
}

# With STAGING_HOLD_AT_GLOBAL_ROUTE the staging buffers' inputs are left to
# the repair after global routing. Their write data comes from registers
# behind the ring interface's clock gate, and hold cells added here were
# sized against the gate's estimated arrival and kept 35 to 44 ps too much.
set staging_inputs {}
if {[info exists ::env(STAGING_HOLD_AT_GLOBAL_ROUTE)] && $::env(STAGING_HOLD_AT_GLOBAL_ROUTE)} {
  set staging_inputs [get_pins -of_objects [get_cells -filter "ref_name == fakeram_256x128" *] \
    -filter "direction == input && name != clk"]
  set_false_path -hold -to $staging_inputs
}
if {[info exists ::env(HOLD_AFTER_GLOBAL_ROUTE)] && $::env(HOLD_AFTER_GLOBAL_ROUTE)} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}
if {[llength $staging_inputs]} {
  unset_path_exceptions -hold -to $staging_inputs
  utl::info FLW 197 "[llength $staging_inputs] staging buffer inputs left to the repair after global routing"
}

# The core scan outputs are timed from the mean register arrival. Across both
# levels that mean is set by the partitions' registers, which the FF corner
# clocks about 40 ps after the top's own, and the ends of the chains lie in
# the top. Two buffers at each of these ports hold that difference.
set hold_buffer BUFx2_ASAP7_75t_[expr {[info exists ::env(PORT_BUFFER_VT)] ? $::env(PORT_BUFFER_VT) : "R"}]
set scan_out_steps [expr {[info exists ::env(SCAN_OUT_HOLD_BUFFERS)] ? $::env(SCAN_OUT_HOLD_BUFFERS) : 2}]
foreach chain {0 1 2 3 4 5 6 7} {
  for {set step 1} {$step <= $scan_out_steps} {incr step} {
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

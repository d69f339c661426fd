# Each SRAM gets a clock buffer of its own, placed at its clock pin and fed
# from the ungated part of the register tree, so that the SRAM is clocked
# near the mean register arrival at the slow corner.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
estimate_parasitics -placement

proc clock_arrival {pin {corner slow}} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  if {![regexp {\(core_clk \^\) r\s+([-\d.]+):([-\d.]+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2.0}
}

# nets of the tree reached from core_clk through buffers alone
set tree {}
set front [list [$block findNet core_clk]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [[$iterm getMTerm] getName] ne "A"} continue
      set out [$inst findITerm Y]
      if {[$out getNet] eq "NULL"} continue
      dict set tree [[$out getNet] getName] [list $inst $out]
      lappend next [$out getNet]
    }
  }
  set front $next
}

set register_clocks [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF*"] -filter "name == CLK"]
set total 0.0
set count 0
foreach pin $register_clocks {
  set arrival [clock_arrival $pin]
  if {$arrival ne ""} {
    set total [expr {$total + $arrival}]
    incr count
  }
}
set target [expr {$total / $count}]

# a BUFx12f with an SRAM pin (25 fF) behind it takes about 25 ps at SS
set buffer_delay 25.0
set wire_delay 0.5
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set candidates {}
dict for {name driver} $tree {
  lassign $driver inst out
  set arrival [clock_arrival [get_pins [$inst getName]/Y]]
  if {$arrival eq ""} continue
  lappend candidates [list $name $inst $arrival]
}

# The model picks twelve nets for each SRAM, and the one that the timer puts
# nearest the mean is kept.
foreach pin $::macro_clock_pins {
  set macro [$pin getInst]
  lassign [$pin getAvgXY] found x y
  set ranked {}
  foreach candidate $candidates {
    lassign $candidate name inst arrival
    lassign [$inst getLocation] bx by
    set distance [expr {(abs($bx - $x) + abs($by - $y)) / double($dbu)}]
    set predicted [expr {$arrival + $buffer_delay + $wire_delay * $distance}]
    lappend ranked [list [expr {abs($predicted - $target) + $wire_delay * $distance}] $name $distance]
  }

  set label [string map {. _} [$macro getName]]
  set buffer [odb::dbInst_create $block $buffer_master clkbuf_${label}]
  set net [odb::dbNet_create $block clknet_${label}]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED

  set best ""
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 11] {
    lassign $entry model name distance
    [$buffer findITerm A] connect [$block findNet $name]
    estimate_parasitics -placement
    set arrival [clock_arrival [get_pins [$macro getName]/clk]]
    set cost [expr {abs($arrival - $target) + $wire_delay * $distance}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $name $arrival $distance]
    }
    [$buffer findITerm A] disconnect
  }
  lassign $best cost name arrival distance
  [$buffer findITerm A] connect [$block findNet $name]
  utl::info FLW 143 [format "%s/clk hangs on %s, %.1f um away, at %.1f ps at SS" [$macro getName] $name $distance $arrival]
}
global_connect
detailed_placement
estimate_parasitics -placement
utl::info FLW 144 [format "mean register arrival at SS %.1f ps" $target]
foreach pin $::macro_clock_pins {
  set name [[$pin getInst] getName]/clk
  utl::info FLW 145 [format "%s at %.1f ps" $name [clock_arrival [get_pins $name]]]
}

# With MACRO_CLOCK_ADVANCE, the SRAMs behind their wrappers' clock gates
# are clocked that many ps at FF ahead of the mean register arrival. An
# SRAM view holds its inputs for 50 ps, more than a register's
# clock-to-output and wire, so SRAM inputs launched at the mean arrival need
# a delay cell on nearly every pin. Each column of SRAMs gets a clock buffer
# of its own on the tree's root net, placed beside the root buffer so that
# the root carries no long wire, and the column's gates move to it from the
# leaves. The buffer's size is the one that brings the column's SRAMs
# nearest the advanced arrival. The gates' own buffers below them stay as
# the tree builder made them. Moving the gates one level up the tree
# instead loaded its trunk with their wires, and every register ran 67 ps
# later at SS.
if {[info exists ::env(MACRO_CLOCK_ADVANCE)] && $::env(MACRO_CLOCK_ADVANCE) ne ""} {
  set arrivals {}
  foreach pin $register_clocks {
    set arrival [clock_arrival $pin fast]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  set fast_target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $::env(MACRO_CLOCK_ADVANCE)}]

  # the root net: the tree net with the earliest arrival
  set root ""
  dict for {name driver} $tree {
    set arrival [clock_arrival [get_pins [[lindex $driver 0] getName]/Y] fast]
    if {$arrival ne "" && ($root eq "" || $arrival < [lindex $root 1])} {
      set root [list $name $arrival]
    }
  }
  set root_net [$block findNet [lindex $root 0]]
  set root_driver [lindex [dict get $tree [lindex $root 0]] 0]

  # gates whose clock reaches SRAM pins through buffers alone, by column
  set columns [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set front [list [[$inst findITerm GCLK] getNet]]
    set sram ""
    while {[llength $front] && $sram eq ""} {
      set next {}
      foreach net $front {
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
          set load [$iterm getInst]
          if {[$iterm isOutputSignal]} continue
          if {[string match fakeram* [[$load getMaster] getName]]} {
            set sram $load
          } elseif {[string match BUF* [[$load getMaster] getName]]} {
            lappend next [[$load findITerm Y] getNet]
          }
        }
      }
      set front $next
    }
    if {$sram eq ""} continue
    set column [expr {int(round([lindex [$sram getLocation] 0] / double($dbu)))}]
    dict lappend columns $column [list $inst [$sram getName]/clk]
  }

  set sizes {BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}
  set index 0
  dict for {column gates} $columns {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL] clkbuf_sram_column_$index]
    set net [odb::dbNet_create $block clknet_sram_column_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $net
    $buffer setLocation {*}[$root_driver getLocation]
    $buffer setPlacementStatus PLACED
    foreach gate $gates {
      set clock_pin [[lindex $gate 0] findITerm CLK]
      $clock_pin disconnect
      $clock_pin connect $net
    }

    set best ""
    foreach size $sizes {
      $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
      estimate_parasitics -placement
      set column_arrivals [lmap gate $gates { clock_arrival [get_pins [lindex $gate 1]] fast }]
      set mean [expr {[tcl::mathop::+ {*}$column_arrivals] / [llength $column_arrivals]}]
      if {$best eq "" || abs($mean - $fast_target) < [lindex $best 0]} {
        set best [list [expr {abs($mean - $fast_target)}] $size $mean \
          [tcl::mathfunc::min {*}$column_arrivals] [tcl::mathfunc::max {*}$column_arrivals]]
      }
    }
    lassign $best cost size mean earliest latest
    $buffer swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_SL]
    utl::info FLW 147 [format "SRAM column at x %d um: %d gates on %s, SRAMs at %.1f ps at FF (%.1f to %.1f)" \
      $column [llength $gates] $size $mean $earliest $latest]
    incr index
  }
  detailed_placement
  estimate_parasitics -placement
  utl::info FLW 148 [format "SRAM clock target at FF %.1f ps, %s ps ahead of the mean register arrival" \
    $fast_target $::env(MACRO_CLOCK_ADVANCE)]
}

# chains ordered again on the finished tree
if {[info exists ::env(SCAN_ORDER_AFTER_TREE)] && $::env(SCAN_ORDER_AFTER_TREE)} {
  source $::env(FLOW_COMMON)/scan_order.tcl
}
if {[info exists ::env(SCAN_IN_BUFFERS_TCL)]} {
  source $::env(SCAN_IN_BUFFERS_TCL)
}

# port budgets follow the tree
set ::clock_tree_built 1
if {[info exists ::env(NHU_TIMING_SDC)]} {
  source $::env(FLOW_COMMON)/timing_setup.tcl
} else {
  read_sdc $::env(NHU_SDC)
}
estimate_parasitics -placement

if {[info exists ::env(NHU_REPAIR_TOOL_TCL)]} {
  source $::env(NHU_REPAIR_TOOL_TCL)
}
# With HOLD_AFTER_GLOBAL_ROUTE hold waits for the repair after global
# routing, whose parasitics come from the routes, and for the mends on the
# routed database. Hold cells added here were sized on placement estimates,
# and in the derivative's first pass the update trunk's kept a median 19.5
# ps and the SRAM pins' 30.7 ps beyond the margin at FF.
if {[info exists ::env(HOLD_AFTER_GLOBAL_ROUTE)] && $::env(HOLD_AFTER_GLOBAL_ROUTE)} {
  repair_timing_helper -setup
} else {
  repair_timing_helper
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/4_cts_timing.rpt
set out [open $report w]
foreach corner {slow fast} {
  set arrivals [lmap pin $register_clocks { clock_arrival $pin $corner }]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts $out [format "register clock arrival at %s: mean %.1f ps, %.1f to %.1f ps" $corner $mean \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
close $out
report_clock_latency -digits 1 >> $report
foreach corner {slow fast} {
  report_checks -scene $corner -path_delay max -group_path_count 5 -digits 1 >> $report
  report_checks -scene $corner -path_delay min -group_path_count 5 -digits 1 >> $report
}
report_worst_slack -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -digits 1 >> $report

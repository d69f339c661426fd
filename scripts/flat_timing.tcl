foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}

# one level from its layout: netlist and placement parasitics
if {$::env(CHECK_STAGE) eq "level"} {
  read_def $::env(CHECK_DEF)

  # a bad input for the check edits the layout here
  if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    source $::env(CHECK_EDIT)
  }

  # An inner net may carry the name of a port bit that it does not drive.
  # The netlist would rename it and the SPEF would not, so it is renamed
  # here before both are written.
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    set bterm [$block findBTerm [$net getName]]
    if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
      $net rename "renamed_[regsub -all {\W} [$net getName] _]"
    }
  }

  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(CHECK_SPEF)
  write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(CHECK_NETLIST)
  exit
}

# both levels in one session, one corner and one mode
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
read_verilog $::env(CHECK_REPLICA_NETLIST)
read_verilog $::env(CHECK_TOP_NETLIST)
link_design -hier nhu_top

# Port delays count from the mean clock arrival once the trees are built, so
# the parasitics come before the SDC. A load that the SDC sets after them is
# timed only once they are read again.
set propagated [expr {$::env(CHECK_CLOCKS) eq "propagated"}]
proc read_parasitics {} {
  read_spef $::env(CHECK_TOP_SPEF)
  foreach index {0 1 2 3} {
    set inst [get_cells u_replica$index]
    if {[llength $inst] != 1 || ![string match nhu_replica* [get_property $inst ref_name]]} {
      error "flat_timing: no partition u_replica$index in the top netlist"
    }
    read_spef -path u_replica$index $::env(CHECK_REPLICA_SPEF)
  }
}
read_parasitics
set clock_tree_built $propagated
read_sdc $::env(CHECK_SDC)
if {[info exists ::env(CHECK_FLAT_SDC)]} {
  foreach file $::env(CHECK_FLAT_SDC) {
    read_sdc $file
  }
}
read_parasitics

# Placed levels have no clock tree yet, so their clocks stay ideal and no
# latency is measured.
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# SRAM derates as the timer holds them, read back from the constraints
set srams [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
set channel [file tempfile written .sdc]
close $channel
write_sdc -no_timestamp $written
set channel [open $written]
set derates [dict create]
foreach line [split [read $channel] \n] {
  if {[regexp {^set_timing_derate -cell_delay .*-(early|late) (\S+) \[get_lib_cells \{[^/\}]*/([^\}]+)\}\]$} $line -> side factor cell]} {
    dict lappend derates $cell,$side $factor
  }
}
close $channel
file delete $written
set sram_cells [lmap inst $srams {get_property $inst ref_name}]
foreach cell [lsort -unique $sram_cells] {
  set figures {}
  foreach side {early late} {
    if {![dict exists $derates $cell,$side]} {
      lappend figures none
      continue
    }
    set factors [lsort -real [dict get $derates $cell,$side]]
    lappend figures [format %.3f [lindex $factors [expr {$side eq "early" ? "end" : 0}]]]
  }
  puts [format "sram_derate cell %s instances %d early %s late %s" $cell \
    [llength [lsearch -all -exact $sram_cells $cell]] {*}$figures]
}

# worst setup and hold
set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
set tns [expr {[sta::total_negative_slack_cmd max] * 1e12}]
report_checks -path_delay max -format full_clock_expanded -digits 1 -group_path_count 5 -endpoint_path_count 1
report_checks -path_delay min -format full_clock_expanded -digits 1 -group_path_count 5 -endpoint_path_count 1
# Paths into and out of the SRAMs within 10 ps of their limit, because the
# SRAM views are typical only and those figures are estimates.
proc sram_paths {prefix} {
  global srams
  foreach kind {max min} {
    set worst ""
    set sides {}
    foreach side {-from -to} {
      set side_worst ""
      foreach path [find_timing_paths -path_delay $kind $side $srams -group_path_count 100000 -endpoint_path_count 1 \
          -sort_by_slack] {
        set slack [get_property $path slack]
        if {$side_worst eq "" || $slack < $side_worst} {
          set side_worst $slack
        }
        if {$slack < 10.0} {
          puts [format "%s %s %.1f %s %s" $prefix $kind $slack [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
        }
      }
      if {$side_worst ne "" && ($worst eq "" || $side_worst < $worst)} {
        set worst $side_worst
      }
      lappend sides [expr {$side_worst eq "" ? "none" : [format %.1f $side_worst]}]
    }
    puts [format "%s worst %s %s macros %d" $prefix $kind [expr {$worst eq "" ? "none" : [format %.1f $worst]}] \
      [llength $srams]]
    puts [format "%s sides %s from %s to %s" $prefix $kind {*}$sides]
  }
}
sram_paths sram

puts [format "result corner %s mode %s clocks %s setup %.1f tns %.1f hold %.1f" $corner $mode \
  $::env(CHECK_CLOCKS) $setup $tns $hold]

# Latency of every register and macro clock pin, late derate, from the
# clock port. Clock gates are no sinks.
if {$mode eq "func" && $propagated} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set sinks 0
    set macros 0
    set low [dict create]
    set high [dict create]
    foreach {edge filter} {rise -rise_clock fall -fall_clock} {
      set offset [expr {$edge eq "rise" ? 0.0 : [lindex [$clock waveform] 1] * 1e12}]
      foreach pin [all_registers $filter $clock -edge_triggered -clock_pins] {
        set cell [$pin instance]
        if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} continue
        set latency [expr {[get_property $pin arrival_max_$edge] - $offset}]
        set pin_name [get_full_name $pin]
        incr sinks
        if {[string match fakeram* [get_property $cell ref_name]]} {
          incr macros
        }
        foreach group [list all [expr {[string match u_replica* $pin_name] ? "partitions" : "top"}]] {
          if {![dict exists $low $group] || $latency < [lindex [dict get $low $group] 0]} {
            dict set low $group [list $latency $pin_name]
          }
          if {![dict exists $high $group] || $latency > [lindex [dict get $high $group] 0]} {
            dict set high $group [list $latency $pin_name]
          }
        }
      }
    }
    if {$sinks == 0} {
      error "flat_timing: no sinks on $name"
    }
    set earliest [lindex [dict get $low all] 0]
    set latest [lindex [dict get $high all] 0]
    puts [format "clock corner %s clock %s sinks %d macros %d insertion %.1f skew %.1f" $corner $name $sinks $macros \
      $latest [expr {$latest - $earliest}]]
    foreach group [dict keys $low] {
      puts [format "clock %s %s from %.1f at %s to %.1f at %s" $name $group {*}[dict get $low $group] \
        {*}[dict get $high $group]]
    }
  }
}

# the trunk tap (clk_core_tap_N) above a clock pin, through buffers,
# inverters and clock gates; none for a register on another branch
proc clock_tap {pin} {
  for {set step 0} {$step < 200} {incr step} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} { return "" }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} { return "" }
    set cell [get_cells -of_objects [lindex $driver 0]]
    set name [get_full_name $cell]
    if {[regexp {^clk_core_tap_\d+$} $name]} { return $name }
    set master [get_property $cell ref_name]
    if {[string match ICG* $master]} {
      set pin [get_pins $name/CLK]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set pin [get_pins $name/A]
    } else {
      return ""
    }
  }
  return ""
}

# Mean clock arrival of each level's core registers, each register midway
# between its early and late arrival. Macros and clock gates are left out.
if {$mode eq "func" && $propagated} {
  set totals [dict create partitions {0 0.0} top {0 0.0}]
  foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[string match fakeram* [get_property $cell ref_name]]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} continue
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    set group [expr {[string match u_replica* [get_full_name $pin]] ? "partitions" : "top"}]
    lassign [dict get $totals $group] count sum
    dict set totals $group [list [incr count] [expr {$sum + $arrival}]]
  }
  set figures {}
  dict for {group entry} $totals {
    lassign $entry count sum
    if {!$count} {
      error "flat_timing: no core registers in the $group"
    }
    lappend figures $group $count [format %.1f [expr {$sum / $count}]]
  }
  puts "clock_mean corner $corner clock core_clk $figures"

  # the top's registers by the trunk tap that clocks them
  set taps [dict create]
  foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
    if {[string match u_replica* [get_full_name $pin]]} continue
    set cell [$pin instance]
    if {[string match fakeram* [get_property $cell ref_name]]} continue
    if {1 in [lmap out [get_pins -of_objects $cell -filter "direction == output"] {sta::is_clock $out}]} continue
    set tap [clock_tap $pin]
    if {$tap eq ""} continue
    set arrival [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}]
    if {![dict exists $taps $tap]} { dict set taps $tap {0 0.0} }
    lassign [dict get $taps $tap] count sum
    dict set taps $tap [list [incr count] [expr {$sum + $arrival}]]
  }
  dict for {tap entry} $taps {
    lassign $entry count sum
    puts [format "clock_tap corner %s tap %s registers %d mean %.1f" $corner $tap $count [expr {$sum / $count}]]
  }
}

# worst setup and hold of each class of path, for the closure record
proc class_worst {kind args} {
  foreach {option objects} $args {
    if {![llength $objects]} {
      return [list none - -]
    }
  }
  set paths [find_timing_paths -path_delay $kind {*}$args -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    return [list none - -]
  }
  set path [lindex $paths 0]
  list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

set gate_enables [get_pins -hierarchical *u_icg/ENA]
set replica_registers [get_cells -hierarchical -filter "is_sequential == true" u_replica*/*]
set classes [list \
  lane_to_gates [list -from [get_ports lane_req_valid*] -to $gate_enables] \
  lane_inputs [list -from [get_ports lane_req_*]] \
  lane_outputs [list -to [get_ports lane_*]] \
  update_trunk [list -through [get_pins u_replica*/upd_*]] \
  stamps [list -through [get_pins u_replica*/stamp_*]] \
  tracker_count [list -to [get_pins -hierarchical u_drain_tracker.count*/D]] \
  retire_ports [list -from [get_ports retire_*]] \
  sram_reads [list -from $srams] \
  adj_sram_reads [list -from [get_cells -hierarchical -filter "ref_name =~ fakeram*" *u_adj_bank*]] \
  sram_writes [list -to $srams] \
  scan_hops [list -to [get_pins -hierarchical */SI]] \
  ring_to_core [list -from [get_clocks ring_clk] -to [get_clocks core_clk]] \
  core_to_ring [list -from [get_clocks core_clk] -to [get_clocks ring_clk]]]
foreach {label arguments} $classes {
  foreach kind {max min} {
    puts [format "class %s %s %s" $label $kind [class_worst $kind {*}$arguments]]
  }
}

# The SRAM arcs again with the kit's own corner factor in place of the
# view's 10%. The kit's cells take about 1.42 times their TT delay at SS and
# 0.71 to 0.79 times at FF, so the late side takes 1.42 at SS and the early
# side 1/1.42 at FF. The other side keeps the SDC's factor, which is already
# the pessimistic one at that corner. The SRAMs' own setup and hold checks
# keep the view's values. A slack here is a risk to name, not a failure.
set kit_factor 1.42
set sram_lib_cells {}
foreach name [lsort -unique [lmap cell $srams {get_property $cell ref_name}]] {
  lappend sram_lib_cells {*}[get_lib_cells */$name]
}
if {[llength $sram_lib_cells] != 2} {
  error "flat_timing: [llength $sram_lib_cells] SRAM library cells found, expected the table's and the staging buffer's"
}
if {$corner eq "slow"} {
  set_timing_derate -late $kit_factor -cell_delay $sram_lib_cells
  puts [format "sram_kit factor late %.2f" $kit_factor]
} else {
  set_timing_derate -early [expr {1.0 / $kit_factor}] -cell_delay $sram_lib_cells
  puts [format "sram_kit factor early %.2f" [expr {1.0 / $kit_factor}]]
}
sram_paths sram_kit

# The last repair, on the routed database, with sign-off's view of timing:
# the open extractor's parasitics of this layout and the mode's SDC read
# again. Only the nets of new, moved or resized cells are routed again.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ROUTE_ECO_START).odb $::env(ROUTE_ECO_SDC)
set block [ord::get_db_block]

set ::env(NHU_TIMING_SPEF) $::env(ROUTE_ECO_SPEF)
source $::env(FLOW_COMMON)/timing_setup.tcl

proc eco_figures {label} {
  set setup [expr {[sta::worst_slack_cmd max] * 1e12}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e12}]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "route eco %s: setup %.1f ps, hold %.1f ps, %d slew and %d capacitance violations" \
    $label $setup $hold $slew $capacitance]
}
eco_figures before
report_check_types -max_slew -max_capacitance -violators -digits 3

# cells as routed
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The global route's hold repair judged port paths against another clock
# reference than sign-off, and left delay cells on paths that now miss
# setup. Each such cell is made one size smaller, in place, where every
# path through it keeps ROUTE_ECO_HOLD_KEEP of hold at FF. Output paths
# are taken up to ROUTE_ECO_PORT_MARGIN, because flat timing counts them
# from the mean of every register, which runs before the top's own at SS.
set smaller [dict create HB4xp67 HB3xp67 HB3xp67 HB2xp67 HB2xp67 HB1xp67]
set traded 0
for {set round 0} {$round < 12} {incr round} {
  set changed 0
  set paths [find_timing_paths -path_delay max -scene slow -slack_max $::env(ROUTE_ECO_SETUP_MARGIN) \
    -group_path_count 500 -endpoint_path_count 1]
  if {[llength [all_outputs]]} {
    lappend paths {*}[find_timing_paths -path_delay max -scene slow -to [all_outputs] \
      -slack_max $::env(ROUTE_ECO_PORT_MARGIN) -group_path_count 500 -endpoint_path_count 1]
  }
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      set inst [$block findInst $name]
      if {![regexp {^(HB[234]xp67)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
      set old [$inst getMaster]
      $inst swapMaster [[ord::get_db] findMaster [dict get $smaller $size]_ASAP7_75t_$vt]
      set hold [find_timing_paths -path_delay min -scene fast -through [get_pins $name/Y] -group_path_count 1]
      if {[llength $hold] && [get_property [lindex $hold 0] slack] < $::env(ROUTE_ECO_HOLD_KEEP)} {
        $inst swapMaster $old
        continue
      }
      incr changed
      incr traded
      break
    }
  }
  if {!$changed} break
}
puts "route eco: $traded delay cells made smaller for setup"
eco_figures traded

# With ROUTE_ECO_RECOVER_VT, an SLVT logic cell whose every path keeps that
# much setup at SS becomes the LVT cell of the same size. The two share
# their layout, so no wire moves, and hold only gains.
if {[info exists ::env(ROUTE_ECO_RECOVER_VT)] && $::env(ROUTE_ECO_RECOVER_VT) ne ""} {
  proc setup_through {inst} {
    set worst ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set paths [find_timing_paths -path_delay max -scene slow \
        -through [get_pins [$inst getName]/[[$iterm getMTerm] getName]] -group_path_count 1]
      if {![llength $paths]} continue
      set slack [get_property [lindex $paths 0] slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
  }
  set recovered 0
  foreach inst [$block getInsts] {
    if {![regexp {^(\w+)_ASAP7_75t_SL$} [[$inst getMaster] getName] -> base]} continue
    if {[$inst isDoNotTouch] || [regexp {^(FILLER|DECAP|TAP)} $base]} continue
    set clocked 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} { set clocked 1 }
    }
    if {$clocked} continue
    set lvt [[ord::get_db] findMaster ${base}_ASAP7_75t_L]
    if {$lvt eq "NULL"} continue
    set slack [setup_through $inst]
    if {$slack eq "" || $slack < $::env(ROUTE_ECO_RECOVER_VT)} continue
    set old [$inst getMaster]
    $inst swapMaster $lvt
    set slack [setup_through $inst]
    if {$slack ne "" && $slack < $::env(ROUTE_ECO_RECOVER_VT)} {
      $inst swapMaster $old
      continue
    }
    dict set before [$inst getName] [list [$lvt getName] [$inst getLocation]]
    incr recovered
  }
  puts "route eco: $recovered SLVT cells made LVT where setup keeps $::env(ROUTE_ECO_RECOVER_VT) ps"
  eco_figures recovered
}

# With ROUTE_ECO_PARTITION_DRIVE "LIMIT CELL", a buffer that drives a
# partition input reached from one of the top's input ports becomes CELL of
# its own threshold voltage where the partition's view puts more than LIMIT
# fF on that pin and the buffer is a smaller one. The view lumps the
# partition's wire behind the pin at the pin, so a weak driver's delay into
# it, read without the wire's resistance, is overstated, and the top's own
# view carries that error on the port's setup and hold. A strong driver
# shrinks it. The cell grows in place and the legalization below moves it
# if it must.
if {[info exists ::env(ROUTE_ECO_PARTITION_DRIVE)] && $::env(ROUTE_ECO_PARTITION_DRIVE) ne ""} {
  lassign $::env(ROUTE_ECO_PARTITION_DRIVE) drive_limit drive_cell
  set buffer_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  set drive_rank [lsearch -exact $buffer_sizes $drive_cell]
  if {$drive_rank < 0} {
    error "route eco: ROUTE_ECO_PARTITION_DRIVE names $drive_cell, not a buffer of [join $buffer_sizes {, }]"
  }
  set driven 0
  set data_inputs [all_inputs -no_clocks]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [string match fakeram* [$master getName]]} continue
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin_name [$iterm getMTerm]
      set lib_pins [get_lib_pins -quiet [$master getName]/[$pin_name getName]]
      if {![llength $lib_pins]} {
        error "route eco: no view of [$master getName]/[$pin_name getName]"
      }
      set lumped 0.0
      foreach lib_pin $lib_pins {
        set lumped [expr {max($lumped, [get_property $lib_pin capacitance])}]
      }
      if {$lumped <= $drive_limit} continue
      set full [$inst getName]/[$pin_name getName]
      set from_port [find_timing_paths -from $data_inputs -to [get_pins $full] -path_delay max \
        -unconstrained -group_path_count 1]
      if {![llength $from_port]} continue
      set driver [[$iterm getNet] getFirstOutput]
      if {$driver eq "NULL"} {
        puts "route eco: $full ([format %.1f $lumped] fF) has no cell driver, left as it is"
        continue
      }
      set driver_inst [$driver getInst]
      set driver_master [[$driver_inst getMaster] getName]
      if {![regexp {^(BUFx\w+)_ASAP7_75t_(\w+)$} $driver_master -> size vt]} {
        puts "route eco: $full ([format %.1f $lumped] fF) is driven by $driver_master, left as it is"
        continue
      }
      set rank [lsearch -exact $buffer_sizes $size]
      if {$rank < 0} {
        error "route eco: $driver_master drives $full and is not a buffer of [join $buffer_sizes {, }]"
      }
      if {$rank >= $drive_rank} continue
      set stronger [[ord::get_db] findMaster ${drive_cell}_ASAP7_75t_$vt]
      if {$stronger eq "NULL"} {
        error "route eco: no master ${drive_cell}_ASAP7_75t_$vt"
      }
      $driver_inst swapMaster $stronger
      puts "route eco: [$driver_inst getName] $driver_master made [$stronger getName], driving $full ([format %.1f $lumped] fF in the view)"
      incr driven
    }
  }
  puts "route eco: $driven drivers of partition inputs over $drive_limit fF made $drive_cell"
  eco_figures driven
}

remove_fillers
source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)]} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -start_incremental

# With ROUTE_ECO_HOLD_TRIM, each delay cell of the hold repair before
# routing is sized again from the routed need at FF: it is taken out where
# every hold path through it keeps ROUTE_ECO_HOLD_TRIM without its delay,
# else made the smallest delay cell that keeps that much. The repair judged
# its cells on estimated wires, and one cell at an SRAM pin that drives the
# routed wire to the pin gives several times what the pin needs. The cells
# with the most to spare go first, because taking one out moves its
# neighbours. Mended endpoints below follow if the reroute costs more.
if {[info exists ::env(ROUTE_ECO_HOLD_TRIM)] && $::env(ROUTE_ECO_HOLD_TRIM) ne ""} {
  set trim_keep $::env(ROUTE_ECO_HOLD_TRIM)
  set smaller_cell [dict create HB4xp67 HB3xp67 HB3xp67 HB2xp67 HB2xp67 HB1xp67]

  proc hold_through {name} {
    set paths [find_timing_paths -path_delay min -scene fast -through [get_pins $name/Y] -group_path_count 1]
    if {![llength $paths]} {
      return ""
    }
    set path [lindex $paths 0]
    set input ""
    set output ""
    foreach point [get_property $path points] {
      set pin_name [get_full_name [get_property $point pin]]
      if {$pin_name eq "$name/A"} {
        set input [get_property $point arrival]
      } elseif {$pin_name eq "$name/Y"} {
        set output [get_property $point arrival]
      }
    }
    if {$input eq "" || $output eq ""} {
      error "route eco: the hold path through $name/Y does not pass $name/A"
    }
    list [get_property $path slack] [expr {$output - $input}]
  }

  set ranked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^hold\d+$} $name]} continue
    if {![regexp {^(HB\dxp67|BUFx\w+)_ASAP7_75t_\w+$} [[$inst getMaster] getName]]} continue
    set through [hold_through $name]
    if {$through eq ""} continue
    lappend ranked [list $name [lindex $through 0]]
  }

  set trimmed_out 0
  set trimmed_smaller 0
  set trim_nets [dict create]
  foreach entry [lsort -real -decreasing -index 1 $ranked] {
    set name [lindex $entry 0]
    set inst [$block findInst $name]
    set through [hold_through $name]
    if {$through eq ""} continue
    lassign $through slack delay
    if {$slack < $trim_keep} continue

    if {$slack - $delay >= $trim_keep} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          dict set trim_nets [$net getName] 1
        }
      }
      remove_buffers [get_cells $name]
      incr trimmed_out
      continue
    }

    regexp {^(\w+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt
    set kept [$inst getMaster]
    while {[dict exists $smaller_cell $size]} {
      set size [dict get $smaller_cell $size]
      $inst swapMaster [[ord::get_db] findMaster ${size}_ASAP7_75t_$vt]
      set through [hold_through $name]
      if {$through eq "" || [lindex $through 0] < $trim_keep} break
      set kept [$inst getMaster]
    }
    if {[$inst getMaster] ne $kept} {
      $inst swapMaster $kept
    }
    if {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
      incr trimmed_smaller
    }
  }

  # a net that lost a cell keeps one of its two names and is routed again
  dict for {net_name unused} $trim_nets {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "route eco: $trimmed_out hold cells taken out and $trimmed_smaller made smaller where hold keeps $trim_keep ps at FF"
  eco_figures trimmed
}

# With ROUTE_ECO_SLEW_MEND naming a buffer, the net of each pin over its
# slew limit gets that buffer at the centre of its loads, which then take a
# short wire each. The global route's hold repair can leave a weak delay
# cell on a long net, and a net that spans several SRAMs can be past the
# limit at its far loads whatever drives it.
proc load_centre {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set x 0
  set y 0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  set dbu [$block getDbUnitsPerMicron]
  list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]
}

if {[info exists ::env(ROUTE_ECO_SLEW_MEND)] && $::env(ROUTE_ECO_SLEW_MEND) ne ""} {
  with_output_to_variable violators { report_check_types -max_slew -violators -digits 3 }
  set slew_mended 0
  set mended_nets {}
  foreach line [split $violators "\n"] {
    if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      puts "route eco: slew violation at $name is not at a cell pin, left as it is"
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if {[lsearch -exact $mended_nets $net] >= 0} continue
    lappend mended_nets $net
    set centre [load_centre $net]
    insert_buffer -net $net -buffer_cell $::env(ROUTE_ECO_SLEW_MEND) -location $centre -buffer_name slew_mend -net_name slew_mend
    puts [format "route eco: %s on %s at (%.1f, %.1f), over its limit at %s" $::env(ROUTE_ECO_SLEW_MEND) $net {*}$centre $name]
    incr slew_mended
  }
  puts "route eco: $slew_mended drivers over their slew limit buffered"
  eco_figures buffered
}

# ROUTE_ECO_TAP_DELAY names a clock tap of the trunk and a buffer, which goes
# ahead of the tap on its trunk input. It serves a tap that flat timing reads
# early on the routed database, which the tree's estimate did not see.
if {[info exists ::env(ROUTE_ECO_TAP_DELAY)] && $::env(ROUTE_ECO_TAP_DELAY) ne ""} {
  lassign $::env(ROUTE_ECO_TAP_DELAY) tap_name tap_buffer
  set tap [$block findInst $tap_name]
  set trunk [[$tap findITerm A] getNet]
  set kept [$trunk isDoNotTouch]
  $trunk setDoNotTouch 0
  set dbu [$block getDbUnitsPerMicron]
  lassign [$tap getLocation] tap_x tap_y
  insert_buffer -buffer_cell $tap_buffer -load_pins [list $tap_name/A] \
    -location [list [expr {$tap_x / double($dbu)}] [expr {$tap_y / double($dbu)}]] -buffer_name tap_delay -net_name tap_delay
  $trunk setDoNotTouch $kept
  puts "route eco: $tap_buffer ahead of $tap_name"
  eco_figures delayed
}

# Hold is mended only at the endpoints that miss it at FF, each with one
# delay cell ahead of its pin where setup at SS keeps its margin, because
# the global route's hold repair stops at its buffer limit with a few
# endpoints left. The router's own hold repair was tried here and added
# hundreds of cells for margin, some on lane inputs and outputs. Partition
# pins and ports are left alone: no hold cell may stand ahead of a lane pin.
# SRAM pins are mended like register pins.
set delay_cells {HB1xp67 11 HB2xp67 17 HB3xp67 23 HB4xp67 30}

# The mends aim half a picosecond past the hold margin, because this stage
# times before the mended nets are routed again. A release 1.3 run ended
# 0.02 ps under the margin in sign-off on a ring input.
set mend_margin [expr {$::env(ROUTE_ECO_HOLD_MARGIN) + 0.5}]
set mended 0
set left {}
for {set round 0} {$round < 4} {incr round} {
  set paths [find_timing_paths -path_delay min -scene fast -slack_max $mend_margin \
    -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $paths]} break
  set changed 0
  foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
      lappend left $name
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
      lappend left $name
      continue
    }
    set need [expr {$mend_margin - [get_property $path slack]}]
    set cell HB4xp67
    foreach {candidate delay} $delay_cells {
      if {$delay >= $need} {
        set cell $candidate
        break
      }
    }
    set setup [find_timing_paths -path_delay max -scene slow -to $pin -group_path_count 1]
    if {[llength $setup] && [get_property [lindex $setup 0] slack] < $::env(ROUTE_ECO_SETUP_MARGIN) + 2.0 * $need} {
      lappend left $name
      continue
    }
    insert_buffer -buffer_cell ${cell}_ASAP7_75t_L -load_pins [list $name] -buffer_name hold_mend -net_name hold_mend
    incr mended
    incr changed
  }
  if {!$changed} break
}
puts "route eco: $mended delay cells at endpoints that missed hold; left: [lsort -unique $left]"
eco_figures repaired
detailed_placement
check_placement

# Every net of a new, moved or resized cell loses its wiring and is routed
# again. Cells that left are counted.
set dirty [dict create]
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    dict unset before $name
    continue
  }
  if {[dict exists $before $name]} {
    dict unset before $name
  }
  incr changed
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
      dict set dirty [$net getName] $net
    }
  }
}
set removed 0
foreach {name entry} $before {
  if {![string match FILLER* [lindex $entry 0]] && ![string match DECAP* [lindex $entry 0]]} {
    incr removed
  }
}
dict for {name net} $dirty {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "route eco: $changed cells new, moved or resized, $removed removed, [dict size $dirty] nets to route again"

global_route -end_incremental
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_route_eco_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/5_4_route_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_4_route_eco.sdc

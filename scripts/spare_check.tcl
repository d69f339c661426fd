source [file join [file dirname [info script]] .. flow spares spares.tcl]

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc stop {message} {
  puts "FAIL $message"
  puts "spare_check: FAIL"
  exit 1
}

foreach name {CHECK_DB CHECK_TABLE CHECK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
}
if {![file isfile $::env(CHECK_DB)]} {
  stop "no database $::env(CHECK_DB)"
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {$value / double($::dbu)} }

# a bad input for the check edits the database here, one script after another
if {[info exists ::env(CHECK_EDIT)]} {
  foreach script $::env(CHECK_EDIT) {
    source $script
  }
}

set placed [expr {[info exists ::env(CHECK_PLACED)] && $::env(CHECK_PLACED) eq "1"}]
set skip_lane_buffers [expr {[info exists ::env(CHECK_LANE_BUFFERS)] && $::env(CHECK_LANE_BUFFERS) eq "1"}]
set clock_port core_clk
set reach_limit 30.0

# table
if {[catch {spare_read_table $::env(CHECK_TABLE)} rows]} {
  stop "table $::env(CHECK_TABLE): $rows"
}
set roles [dict create]
foreach {role master ties} $::spare_cells {
  dict set roles $role [list $master $ties]
}
set table [dict create]
set listed [dict create]
foreach row $rows {
  lassign $row group anchor_x anchor_y name master x y orient
  if {![regexp "^spare_${group}_(\\w+)\$" $name -> role] || ![dict exists $roles $role]} {
    stop "table row $name is not a role of group $group"
  }
  if {[dict exists $table $group $role]} {
    stop "table holds $name twice"
  }
  if {$master ne [lindex [dict get $roles $role] 0]} {
    stop "table gives $name master $master, the group's cell list [lindex [dict get $roles $role] 0]"
  }
  dict set table $group $role [list $name $master $x $y $orient]
  dict set listed $name $role
}
dict for {group cells} $table {
  foreach role [dict keys $roles] {
    if {![dict exists $cells $role]} {
      stop "table group $group has no $role"
    }
  }
}

# mapping of a metal revision's used spares
set mapping [dict create]
set mapped_nets [dict create]
set using_mapping [expr {[info exists ::env(CHECK_MAPPING)] && $::env(CHECK_MAPPING) ne ""}]
if {$using_mapping} {
  set mapping_path $::env(CHECK_MAPPING)
  if {![file isfile $mapping_path]} {
    stop "no mapping $mapping_path"
  }
  set in [open $mapping_path]
  set header {}
  set number 0
  while {[gets $in line] >= 0} {
    incr number
    set line [string trimright $line "\r"]
    if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
    set fields [split $line "\t"]
    if {$header eq ""} {
      set header $fields
      if {$header ne {spare role inputs output}} {
        stop "mapping $mapping_path: header $header, not spare role inputs output"
      }
      continue
    }
    if {[llength $fields] != 4} {
      stop "mapping $mapping_path line $number: unparsed line, [llength $fields] fields: $line"
    }
    lassign $fields name role inputs output
    set pins [dict create]
    foreach item [regexp -all -inline {\S+} $inputs] {
      if {![regexp {^([A-Za-z]\w*)=(\S+)$} $item -> pin source]} {
        stop "mapping $mapping_path line $number: unparsed input $item"
      }
      if {[dict exists $pins $pin]} {
        stop "mapping $mapping_path line $number: input $pin given twice"
      }
      dict set pins $pin $source
    }
    if {[dict exists $mapping $name]} {
      fail "mapping row $name: the spare has a row already"
      continue
    }
    if {![regexp {^b1_\S+$} $output]} {
      fail "mapping row $name: output '$output' is not a b1_ net"
    } elseif {[dict exists $mapped_nets $output]} {
      fail "mapping row $name: output $output is the output of [dict get $mapped_nets $output] too"
    } else {
      dict set mapped_nets $output $name
    }
    dict set mapping $name [dict create role $role inputs $pins output $output]
  }
  close $in
  if {$header eq ""} {
    stop "mapping $mapping_path has no header"
  }
}

# Each listed input's source as the net that the pin must be on. An @INST/PIN
# source names an existing cell exactly, brackets and all, so it is looked up
# with findInst and never matched as a pattern.
set wanted_inputs [dict create]
dict for {name row} $mapping {
  if {![dict exists $listed $name]} {
    fail "mapping row $name: not a spare of the table"
    continue
  }
  if {[dict get $listed $name] in {tiehi tielo}} {
    fail "mapping row $name: a tie cell, which no change may use"
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} continue
  dict for {pin source} [dict get $row inputs] {
    set mterm [[$inst getMaster] findMTerm $pin]
    if {$mterm eq "NULL" || [$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
      fail "mapping row $name: $pin is not an input of [[$inst getMaster] getName]"
      continue
    }
    if {[string match b1_* $source]} {
      if {![dict exists $mapped_nets $source]} {
        fail "mapping row $name: unknown source $source on $pin, the output of no row"
        continue
      }
      dict set wanted_inputs $name $pin $source
    } elseif {[regexp {^@(.+)/([^/]+)$} $source -> cell cell_pin]} {
      set source_inst [$block findInst $cell]
      if {$source_inst eq "NULL"} {
        fail "mapping row $name: unknown source $source on $pin, no cell $cell"
        continue
      }
      if {[string match spare_* [$source_inst getName]]} {
        fail "mapping row $name: unknown source $source on $pin, $cell is a spare"
        continue
      }
      set source_iterm [$source_inst findITerm $cell_pin]
      if {$source_iterm eq "NULL"} {
        fail "mapping row $name: unknown source $source on $pin, $cell has no pin $cell_pin"
        continue
      }
      if {[$source_iterm getNet] eq "NULL"} {
        fail "mapping row $name: unknown source $source on $pin, the pin has no net"
        continue
      }
      dict set wanted_inputs $name $pin [[$source_iterm getNet] getName]
    } else {
      fail "mapping row $name: unknown source $source on $pin, neither a b1_ net nor @INST/PIN"
    }
  }
}

proc is_buffer {master} {
  regexp {^(BUF|HB|CKBUF)} $master
}
proc is_inverter {master} {
  regexp {^(INV|CKINV)} $master
}

# The clock pin must be on an ungated branch of core_clk that the tree built:
# a CLOCK net driven by a buffer or inverter, and from there back to the port
# nothing but buffers and an even number of inverters. On a placed database
# the port net itself passes too.
proc clock_problem {net} {
  global clock_port placed
  if {$net eq "NULL"} {
    return "is unconnected"
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $clock_port} {
      return [expr {$placed ? "" : "is on the port net [$net getName], not on a clock tree buffer"}]
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}} {
    return "is tied, on [$net getName]"
  }
  if {[$net getSigType] ne "CLOCK"} {
    return "is on [$net getName], a [$net getSigType] net, not a clock tree net"
  }
  set inversions 0
  set start $net
  for {set step 0} {$step < 64} {incr step} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return "is on [$start getName], which does not reach $clock_port (no driver on [$net getName])"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[is_inverter $master]} {
      incr inversions
    } elseif {![is_buffer $master]} {
      return "is on [$start getName], which reaches [$inst getName] ($master), not a clock tree buffer of $clock_port"
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return "is on [$start getName], whose buffer [$inst getName] has no input net"
    }
    set net [$input getNet]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $clock_port} {
        if {$inversions % 2} {
          return "is on [$start getName], inverted from $clock_port"
        }
        return ""
      }
    }
  }
  return "is on [$start getName], more than 64 buffers from $clock_port"
}

proc pin_net {iterm} {
  set net [$iterm getNet]
  expr {$net eq "NULL" ? "no net" : [$net getName]}
}

# every spare of the table: present, its master, position, orientation,
# status and pins
set spares [dict create]
set missing_groups {}
dict for {group cells} $table {
  set found 0
  dict for {role entry} $cells {
    if {[$block findInst [lindex $entry 0]] ne "NULL"} {
      incr found
    }
  }
  if {$found == 0} {
    fail "group $group: missing, none of its [dict size $cells] cells is in the database"
    lappend missing_groups $group
    continue
  }
  dict for {role entry} $cells {
    lassign $entry name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      fail "$name: missing"
      continue
    }
    dict set spares $name [list $group $role $inst]
    set actual [[$inst getMaster] getName]
    if {$actual ne $master} {
      fail "$name: master $actual, the table's $master (resized)"
    }
    lassign [$inst getLocation] actual_x actual_y
    if {$actual_x != round($x * $dbu) || $actual_y != round($y * $dbu)} {
      fail [format "%s: at (%.3f, %.3f), the table's (%.3f, %.3f) (moved off its group)" \
        $name [um $actual_x] [um $actual_y] $x $y]
    }
    if {[$inst getOrient] ne $orient} {
      fail "$name: orientation [$inst getOrient], the table's $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM FIXED}} {
      fail "$name: placement status [$inst getPlacementStatus], not FIRM"
    }
    set used [dict exists $mapping $name]
    if {$role ne "flop" && !$used && ![$inst isDoNotTouch]} {
      fail "$name: not dont_touch"
    }

    # with a mapping, a spare outside it that is connected or loaded is
    # reported once, with what it is connected to
    set inputs_off {}
    set loaded ""
    set ties [lindex [dict get $roles $role] 1]
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] in {POWER GROUND}} continue
      set pin [$mterm getName]
      if {$role in {tiehi tielo}} {
        set wanted spare_${group}_[expr {$role eq "tiehi" ? "hi" : "lo"}]
        if {[$mterm getIoType] eq "OUTPUT" && [pin_net $iterm] ne $wanted} {
          fail "$name: output $pin on [pin_net $iterm], not $wanted"
        }
        continue
      }

      # used spare output: on its b1_ net, the only driver, with loads
      if {[$mterm getIoType] eq "OUTPUT" && $used} {
        set wanted [dict get $mapping $name output]
        set net [$iterm getNet]
        if {[pin_net $iterm] ne $wanted} {
          fail "$name: output $pin on [pin_net $iterm], not $wanted as its mapping row says"
          continue
        }
        set loads 0
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            if {$other ne $iterm} {
              fail "$name: output net $wanted is driven by [[$other getInst] getName] too"
            }
          } else {
            incr loads
          }
        }
        foreach bterm [$net getBTerms] {
          if {[$bterm getIoType] eq "INPUT"} {
            fail "$name: output net $wanted is driven by port [$bterm getName] too"
          } else {
            incr loads
          }
        }
        if {$loads == 0} {
          fail "$name: output $pin on $wanted without loads, a used spare must drive one"
        }
        continue
      }

      if {[$mterm getIoType] eq "OUTPUT"} {
        # outputs stay unconnected: a net on one, even without loads, fails
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
          set count [expr {$loads == 1 ? "1 load" : "$loads loads"}]
          if {$using_mapping && $loads > 0} {
            set loaded "output $pin on [$net getName] with $count"
          } elseif {$loads > 0} {
            fail "$name: output $pin loaded, on [$net getName] with $count"
          } else {
            fail "$name: output $pin on [$net getName] without loads, not left open"
          }
        }
        continue
      }

      # used spare input that its row lists: on the source's net
      if {$used && [dict exists $mapping $name inputs $pin]} {
        if {[dict exists $wanted_inputs $name $pin]} {
          set wanted [dict get $wanted_inputs $name $pin]
          if {[pin_net $iterm] ne $wanted} {
            set source [dict get $mapping $name inputs $pin]
            set shown [expr {$source eq $wanted ? $wanted : "$wanted ($source)"}]
            fail "$name: input $pin on [pin_net $iterm], not $shown as its mapping row says"
          }
        }
        continue
      }

      if {![dict exists $ties $pin]} {
        fail "$name: input $pin has no tie in the group's cell list"
        continue
      }
      set tie [dict get $ties $pin]
      if {$tie eq "clock"} {
        set problem [clock_problem [$iterm getNet]]
        if {$problem ne ""} {
          fail "$name: clock pin $pin $problem"
        }
        continue
      }
      set wanted spare_${group}_$tie
      if {[pin_net $iterm] ne $wanted} {
        if {$using_mapping && !$used} {
          lappend inputs_off "input $pin on [pin_net $iterm]"
        } else {
          fail "$name: input $pin on [pin_net $iterm], not its tie net $wanted"
        }
      }
    }

    # an input off its tie makes the spare used, a load alone leaves it unused
    if {[llength $inputs_off]} {
      if {$loaded ne ""} {
        lappend inputs_off $loaded
      }
      fail "$name: used but in no mapping row ([join $inputs_off {, }])"
    } elseif {$loaded ne ""} {
      fail "$name: unused, its inputs tied, but loaded ($loaded)"
    }
  }
}

# tie nets hold their own tie cell and the group's tied inputs, nothing else
dict for {group cells} $table {
  if {$group in $missing_groups} continue
  foreach side {hi lo} {
    set net [$block findNet spare_${group}_$side]
    if {$net eq "NULL"} {
      fail "group $group: no tie net spare_${group}_$side"
      continue
    }
    set wanted [dict create]
    dict for {role entry} $cells {
      if {$role eq "tie$side"} {
        dict set wanted [lindex $entry 0]/[expr {$side eq "hi" ? "H" : "L"}] 1
      }
      foreach {pin tie} [lindex [dict get $roles $role] 1] {
        if {$tie eq $side} {
          dict set wanted [lindex $entry 0]/$pin 1
        }
      }
    }
    foreach iterm [$net getITerms] {
      set term [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {![dict exists $wanted $term]} {
        fail "tie net spare_${group}_$side: load $term outside its group's tied inputs"
      }
    }
    foreach bterm [$net getBTerms] {
      fail "tie net spare_${group}_$side: reaches port [$bterm getName]"
    }
  }
}

# spares in the database that the table does not name
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
    fail "[$inst getName]: a spare that the table does not list"
  }
}

# every b1_ net is the output of a mapping row
if {$using_mapping} {
  foreach net [$block getNets] {
    if {[string match b1_* [$net getName]] && ![dict exists $mapped_nets [$net getName]]} {
      fail "net [$net getName]: the output of no mapping row"
    }
  }
}

# Counts and reach. Taps, fill, decap, end caps and antenna cells are
# physical only; SRAMs and partitions are not standard cells.
proc physical_only {master} {
  set type [$master getType]
  expr {$type in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [string match ENDCAP* $type]}
}

# at the top, the single buffer on each lane port, named inputN or outputN
# by port buffering or input_PORT or output_PORT after detailed placement
set lane_buffers [dict create]
if {$skip_lane_buffers} {
  foreach bterm [$block getBTerms] {
    if {![string match lane_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set inst [$iterm getInst]
      if {[regexp {^(input|output)(\d+|_lane_\w+)$} [$inst getName]]} {
        dict set lane_buffers [$inst getName] 1
      }
    }
  }
  if {![dict size $lane_buffers]} {
    stop "no lane port buffer found, and the level's reach leaves them out"
  }
}

# at the top, the repeaters on the scan hops out of each partition, which
# serve the chains alone and which no functional change touches
set scan_repeaters [dict create]
if {$skip_lane_buffers} {
  set nets {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[string match scan_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] || [dict exists $scan_repeaters [$inst getName]]} continue
      dict set scan_repeaters [$inst getName] 1
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} { lappend nets $output }
    }
  }
}

set centres [dict create]
set spare_cells 0
set spare_area 0.0
dict for {name entry} $spares {
  lassign $entry group role inst
  set box [$inst getBBox]
  incr spare_cells
  set spare_area [expr {$spare_area + [um [$box dx]] * [um [$box dy]]}]
  if {![dict exists $centres $group]} {
    dict set centres $group [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  lassign [dict get $centres $group] x1 y1 x2 y2
  dict set centres $group [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
    [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
}
set group_points {}
dict for {group box} $centres {
  lassign $box x1 y1 x2 y2
  lappend group_points [list $group [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]]
}

set cells 0
set reached 0
set beyond {}
set worst {0 "" "" 0 0}
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![string match CORE* [$master getType]] || [physical_only $master]} continue
  incr cells
  set name [$inst getName]
  if {[dict exists $spares $name]} continue
  if {[dict exists $lane_buffers $name] || [dict exists $scan_repeaters $name]} {
    incr left_out
    continue
  }
  if {![$inst isPlaced]} {
    fail "$name: not placed, so its reach is unknown"
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set nearest ""
  set distance ""
  foreach point $group_points {
    lassign $point group gx gy
    set d [expr {abs($x - $gx) + abs($y - $gy)}]
    if {$distance eq "" || $d < $distance} {
      set distance $d
      set nearest $group
    }
  }
  if {$distance eq ""} {
    fail "reach: no spare group in the database"
    break
  }
  incr reached
  set distance [um $distance]
  if {$distance > [lindex $worst 0]} {
    set worst [list $distance $name $nearest [um $x] [um $y]]
  }
  if {$distance > $reach_limit} {
    lappend beyond [list $distance $name $nearest [um $x] [um $y]]
  }
}
foreach far [lrange [lsort -real -decreasing -index 0 $beyond] 0 9] {
  lassign $far distance name group x y
  fail [format "reach: %s at (%.2f, %.2f) is %.2f um from the nearest group %s" $name $x $y $distance $group]
}
if {[llength $beyond] > 10} {
  fail "reach: [llength $beyond] cells in all beyond $reach_limit um"
}

set groups [dict size $centres]
set share [expr {$cells ? 100.0 * $spare_cells / $cells : 0.0}]
lassign $worst worst_distance worst_cell worst_group worst_x worst_y
set summary [list \
  "spare_check database [file normalize $::env(CHECK_DB)][expr {$placed ? " (placed, port net accepted on the flops' clocks)" : ""}]" \
  "spare_check table [file normalize $::env(CHECK_TABLE)]: [dict size $table] groups, [llength $rows] cells" \
  "spare_check groups $groups, spare cells $spare_cells of $cells standard cells ([format %.2f $share]%, physical-only cells not counted), spare area [format %.2f $spare_area] um2" \
  [format "spare_check reach %d cells, worst %.2f um (%s at (%.2f, %.2f) to group %s), limit %.1f um%s" \
    $reached $worst_distance $worst_cell $worst_x $worst_y $worst_group $reach_limit \
    [expr {$skip_lane_buffers ? ", $left_out lane port buffers and scan hop repeaters left out ([dict size $scan_repeaters] repeaters)" : ""}]]]
if {$using_mapping} {
  lappend summary "spare_check mapping [file normalize $mapping_path]: [dict size $mapping] used spares, [dict size $mapped_nets] b1_ nets"
}
foreach line $summary {
  puts $line
}

set report [open $::env(CHECK_REPORT) w]
foreach line $summary {
  puts $report $line
}
puts $report ""
puts $report [format "%-6s %10s %10s %6s" group x_um y_um cells]
foreach point [lsort -index 0 $group_points] {
  lassign $point group gx gy
  set count 0
  dict for {name entry} $spares {
    if {[lindex $entry 0] eq $group} { incr count }
  }
  puts $report [format "%-6s %10.3f %10.3f %6d" $group [um $gx] [um $gy] $count]
}
puts $report ""

# used spares, in the mapping's order
if {$using_mapping} {
  puts $report [join {cell master role inputs output x_um y_um orient} "\t"]
  dict for {name row} $mapping {
    set inst [$block findInst $name]
    if {![dict exists $listed $name] || $inst eq "NULL"} continue
    set inputs {}
    dict for {pin source} [dict get $row inputs] {
      lappend inputs $pin=$source
    }
    lassign [$inst getLocation] x y
    puts $report [join [list $name [[$inst getMaster] getName] [dict get $row role] [join $inputs " "] \
      [dict get $row output] [format %.3f [um $x]] [format %.3f [um $y]] [$inst getOrient]] "\t"]
  }
  puts $report ""
}
foreach message $failures {
  puts $report "FAIL $message"
}
set count [llength $failures]
set verdict [expr {$count ? "FAIL, $count [expr {$count == 1 ? "problem" : "problems"}]" : "PASS"}]
puts $report "spare_check: $verdict"
close $report

puts "spare_check: $verdict"
exit [expr {[llength $failures] ? 1 : 0}]

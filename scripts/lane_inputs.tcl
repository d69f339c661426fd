proc fail {message} {
  puts "lane_inputs: FAIL $message"
  exit 1
}

# timing views are optional: with them each path also gets its delay
set corners {}
foreach corner {slow fast} {
  if {[info exists ::env(CHECK_LIBS_$corner)] && $::env(CHECK_LIBS_$corner) ne ""} {
    lappend corners $corner
  }
}
if {[llength $corners]} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib $::env(CHECK_LIBS_$corner) {
      read_liberty -corner $corner $lib
    }
  }
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
if {![file isfile $::env(CHECK_DEF)]} {
  fail "no database $::env(CHECK_DEF)"
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a bad input for the check edits the database here
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

# Eight lanes of valid, a 9-bit index and a 16-bit tag. Every lane input must
# be found, so that a renamed bus cannot pass by being left out.
set expected_ports 208
set names {}
foreach bterm [$block getBTerms] {
  if {[string match lane_* [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
    lappend names [$bterm getName]
  }
}
set ports [lmap name [lsort -dictionary $names] {$block findBTerm $name}]
if {[llength $ports] != $expected_ports} {
  fail "[llength $ports] lane input ports in $::env(CHECK_DEF), expected $expected_ports"
}

# The flow's port buffering puts one buffer named inputN on each input port,
# at its pin. Legalization moved none more than 8 um in release 1.0.
set port_buffer_reach 20.0

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc passes_through {master} {
  regexp {^(BUF|HB|INV|CKINV|DLY)} $master
}

# The cells from a port to the partition pins it reaches, through buffers,
# inverters and delay cells. Other loads end the search. Returns the pins
# reached and, for each, the cells in order from the port.
proc trace {net} {
  set reached {}
  set work [list [list $net {}]]
  set seen [dict create]
  while {[llength $work]} {
    lassign [lindex $work 0] net cells
    set work [lrange $work 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} {
        if {[string match nhu_replica* [$master getName]]} {
          lappend reached [list "[$inst getName]/[[$iterm getMTerm] getName]" $cells]
        }
      } elseif {[passes_through [$master getName]]} {
        if {[dict exists $seen [$inst getName]]} continue
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend work [list [$output getNet] [concat $cells [list $inst]]]
          }
        }
      }
    }
  }
  return $reached
}

set report [open $::env(CHECK_REPORT) w]
set failed_ports 0
set unreached 0
set extra_cells 0
set port_pins [dict create]
foreach bterm $ports {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    puts "FAIL $port: not connected"
    puts $report "FAIL $port: not connected"
    incr failed_ports
    incr unreached
    continue
  }
  lassign [center [$bterm getBBox]] port_x port_y
  set reached [trace $net]
  set problems {}
  if {![llength $reached]} {
    lappend problems "reaches no partition pin"
    incr unreached
  }
  set base [regsub {\[.*} $port {}]
  set summary {}
  foreach item $reached {
    lassign $item pin cells
    if {[regsub {\[.*} [lindex [split $pin /] 1] {}] ne $base} {
      lappend problems "reaches $pin"
    }
    set first [lindex $cells 0]
    set buffer "none"
    if {$first ne "" && [regexp {^input\d+$} [$first getName]] && [string match BUF* [[$first getMaster] getName]]} {
      lassign [center [$first getBBox]] x y
      set distance [expr {(abs($x - $port_x) + abs($y - $port_y)) / double($dbu)}]
      if {$distance <= $port_buffer_reach && [llength [$net getITerms]] == 1} {
        set buffer [$first getName]
        set cells [lrange $cells 1 end]
      }
    }
    if {[llength $cells]} {
      set holds 0
      set listed {}
      foreach inst $cells {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[regexp -nocase {hold} $name] || [regexp {^(HB|DLY)} $master]} {
          incr holds
        }
        lappend listed "$name ($master)"
      }
      lappend problems "[llength $cells] cells before $pin, $holds named or built as hold cells: [join $listed {, }]"
      incr extra_cells [llength $cells]
    }
    lappend summary "$pin port buffer $buffer, [llength $cells] other cells"
    dict lappend port_pins $port $pin
  }
  if {[llength $problems]} {
    incr failed_ports
    foreach problem $problems {
      puts "FAIL $port: $problem"
      puts $report "FAIL $port: $problem"
    }
  }
  puts $report "$port -> [expr {[llength $summary] ? [join $summary {; }] : "no partition pin"}]"
}

# path delays from each port to its partition pins, long at SS and short at FF
if {[llength $corners]} {
  foreach corner $corners {
    read_spef -corner $corner $::env(CHECK_SPEF)
  }
  read_sdc $::env(CHECK_SDC)
  set delays [dict create]
  puts $report [format "%-22s %-36s %10s %10s" port pin "max slow" "min fast"]
  dict for {port pins} $port_pins {
    foreach pin $pins {
      set figures {}
      foreach {kind corner} {max slow min fast} {
        set delay "-"
        if {$corner in $corners} {
          set paths [find_timing_paths -corner $corner -path_delay $kind -from [get_ports $port] -to [get_pins $pin]]
          if {[llength $paths]} {
            set points [get_property [lindex $paths 0] points]
            set delay [format %.1f [expr {[get_property [lindex $points end] arrival] \
              - [get_property [lindex $points 0] arrival]}]]
          }
        }
        lappend figures $delay
      }
      if {[lsearch -exact $figures "-"] < 0} {
        puts $report [format "%-22s %-36s %10s %10s" $port $pin {*}$figures]
        dict lappend delays [regsub {\[.*} $port {}] $figures
      }
    }
  }
  foreach base [lsort [dict keys $delays]] {
    set slow [lsort -real [lmap pair [dict get $delays $base] {lindex $pair 0}]]
    set fast [lsort -real [lmap pair [dict get $delays $base] {lindex $pair 1}]]
    puts [format "lane_inputs delay %s max at SS %s to %s ps, min at FF %s to %s ps, %d paths" $base \
      [lindex $slow 0] [lindex $slow end] [lindex $fast 0] [lindex $fast end] [llength $slow]]
  }
}
close $report

set verdict [expr {$failed_ports ? "FAIL" : "PASS"}]
puts "lane_inputs: $verdict [llength $ports] lane inputs, [expr {[llength $ports] - $unreached}] reach a partition pin,\
  $extra_cells cells beside the port buffers, $failed_ports ports failed"
exit [expr {$failed_ports ? 1 : 0}]

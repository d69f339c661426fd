proc fail {message} {
  puts "hold_cells: FAIL $message"
  exit 1
}

foreach name {CHECK_DEF CHECK_SDC} {
  if {![file isfile $::env($name)]} {
    fail "no file $::env($name)"
  }
}
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
if {$spef ne "" && ![file isfile $spef]} {
  fail "no file $spef"
}

foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a bad input for the check edits the database here
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

# Scan enable is left free, as in the flow's hold repair, so that the shift
# paths are timed beside the functional ones.
set ::env(SCAN_EN_FREE) 1
set clock_tree_built 1
if {$spef ne ""} {
  read_spef $spef
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
if {$spef ne ""} {
  read_spef $spef
}

# names given by each repair that adds hold cells
set origins {
  repair {^hold\d+$}
  mend {^hold_mend\d+$}
  scan_out {^scan_out_hold_\d+_\d+$}
  lane_chain {^lane_hold_\d+$}
}

proc passes_through {inst} {
  regexp {^(BUF|HB)} [[$inst getMaster] getName]
}

proc pin_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  switch -glob -- [get_property $cell ref_name] {
    fakeram* {return sram}
    nhu_replica* {return block}
    ICG* {return gate}
  }
  expr {[get_property $cell is_sequential] ? "register" : "cell"}
}

proc iterm_pin {iterm} {
  get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Through buffers and delay cells to the first other load, for a cell that
# no timed path passes
proc trace_load {net} {
  set seen [dict create]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![passes_through $inst]} {
        set pin [iterm_pin $iterm]
        return [list [pin_kind $pin] [get_full_name $pin]]
      }
      if {![dict exists $seen [$inst getName]]} {
        dict set seen [$inst getName] 1
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal]} {
            set next [$term getNet]
          }
        }
      }
    }
    set net $next
  }
  list none -
}

proc trace_driver {net} {
  set seen [dict create]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![passes_through $inst] || [dict exists $seen [$inst getName]]} {
        set pin [iterm_pin $iterm]
        return [list [pin_kind $pin] [get_full_name $pin]]
      }
      dict set seen [$inst getName] 1
      foreach term [$inst getITerms] {
        if {[$term isInputSignal]} {
          set next [$term getNet]
        }
      }
    }
    set net $next
  }
  list none -
}

# one line a hold cell: where its worst hold path starts and ends
set count 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set origin ""
  foreach {label pattern} $origins {
    if {[regexp $pattern $name]} {
      set origin $label
      break
    }
  }
  if {$origin eq ""} continue
  incr count
  set master [$inst getMaster]
  set area [format %.4f [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]]
  set fields [list $name [$master getName] $area $origin]
  if {![passes_through $inst]} {
    puts [join [concat hold_cell $fields unknown - none - none -] \t]
    continue
  }
  set input "NULL"
  set output "NULL"
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set paths {}
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    set paths [find_timing_paths -path_delay min -through [iterm_pin $output] -group_path_count 1 -endpoint_path_count 1]
  }
  if {[llength $paths]} {
    set path [lindex $paths 0]
    set launch [get_property [lindex [get_property $path points] 0] pin]
    set end [get_property $path endpoint]
    lappend fields timed [format %.1f [get_property $path slack]] \
      [pin_kind $launch] [get_full_name $launch] [pin_kind $end] [get_full_name $end]
  } else {
    set driver [expr {$input eq "NULL" ? {none -} : [trace_driver [$input getNet]]}]
    set load [expr {$output eq "NULL" ? {none -} : [trace_load [$output getNet]]}]
    lappend fields traced - {*}$driver {*}$load
  }
  puts [join [concat hold_cell $fields] \t]
}
puts "hold_cells level [$block getName] cells $count done"

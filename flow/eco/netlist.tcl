# Takes the fan-in cones of the changed registers into the routed database:
# new cells and nets from the patch, the registers' data pins moved onto
# them, and every gate that is left without a load removed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc

set block [ord::get_db_block]
set db [ord::get_db]

proc leaf_net {block words} {
  set kind [lindex $words 0]
  if {$kind eq "pin"} {
    set inst [$block findInst [lindex $words 1]]
    if {$inst eq "NULL"} {
      error "eco: no instance [lindex $words 1] in the database"
    }
    set iterm [$inst findITerm [lindex $words 2]]
    if {$iterm eq "NULL"} {
      error "eco: no pin [lindex $words 2] on [lindex $words 1]"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "$::env(ECO_PREFIX)leaf_[incr ::eco_leaf_count]"]
      $iterm connect $net
      lappend ::eco_nets_added [$net getName]
    }
    return $net
  }
  if {$kind eq "port"} {
    set bterm [$block findBTerm [lindex $words 1]]
    if {$bterm eq "NULL"} {
      error "eco: no port [lindex $words 1]"
    }
    set net [$bterm getNet]
    # use the port buffer's output where the port drives one buffer
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
      set buffer [[lindex $loads 0] getInst]
      if {[[$buffer getMaster] getName] ne "" && [string match "BUF*" [[$buffer getMaster] getName]]} {
        foreach iterm [$buffer getITerms] {
          if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
          }
        }
      }
    }
    return $net
  }
  error "eco: unknown leaf kind $kind"
}

# new cells and nets
set ::eco_nets_added {}
set ::eco_leaf_count 0
set cells_added {}
set new_nets [dict create]
set patch [open $::env(ECO_PATCH)]
set lines [split [string trim [read $patch]] "\n"]
close $patch

# Synthesis maps the cones with wires estimated by fan-out, and in RVT they
# left the new paths 47 ps short of the released setup margin at SS. The
# patch takes its RVT cells in LVT, the plan's base, with the same footprints.
foreach line $lines {
  set words [split $line " "]
  if {[lindex $words 0] eq "cell"} {
    lassign $words - name master_name
    regsub {_R$} $master_name {_L} master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco: no master $master_name"
    }
    if {[$block findInst $name] ne "NULL"} {
      error "eco: instance $name exists already"
    }
    odb::dbInst_create $block $master $name
    lappend cells_added "$name $master_name"
  }
}

proc patch_net {block words} {
  if {[lindex $words 0] eq "net"} {
    set name [lindex $words 1]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block $name]
      lappend ::eco_nets_added $name
    }
    return $net
  }
  return [leaf_net $block $words]
}

foreach line $lines {
  set words [split $line " "]
  if {[lindex $words 0] eq "connect"} {
    set inst [$block findInst [lindex $words 1]]
    set iterm [$inst findITerm [lindex $words 2]]
    if {$iterm eq "NULL"} {
      error "eco: no pin [lindex $words 2] on [lindex $words 1]"
    }
    $iterm connect [patch_net $block [lrange $words 3 end]]
  }
}

# data pins of the changed registers
set old_nets {}
set endpoints 0
foreach line $lines {
  set words [split $line " "]
  if {[lindex $words 0] eq "endpoint"} {
    set inst [$block findInst [lindex $words 1]]
    if {$inst eq "NULL"} {
      error "eco: register [lindex $words 1] is not in the database"
    }
    set iterm [$inst findITerm [lindex $words 2]]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      lappend old_nets $old
    }
    $iterm connect [patch_net $block [lrange $words 3 end]]
    incr endpoints
  }
}

# Sweep gates left without a load, starting from the old data nets. Registers,
# clock gates, macros and ties stay, whatever they drive.
proc keeps {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    return 1
  }
  return [regexp {^(DFF|SDF|ICG|DLL|DHL|ASYNC|TIE)} [$master getName]]
}

proc unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

set cells_removed {}
set nets_removed 0
set work {}
foreach net $old_nets {
  lappend work [$net getName]
}
set old_names $work
while {[llength $work]} {
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || ![unloaded $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [keeps $driver]} {
    continue
  }
  set dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![unloaded [$iterm getNet]]} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm getNet] eq "NULL" || [$iterm isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lappend inputs [[$iterm getNet] getName]
    } elseif {[$iterm isOutputSignal]} {
      lappend outputs [[$iterm getNet] getName]
    }
  }
  lappend cells_removed "[$driver getName] [[$driver getMaster] getName]"
  odb::dbInst_destroy $driver
  foreach name $outputs {
    set output [$block findNet $name]
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
      incr nets_removed
    }
  }
  lappend work {*}$inputs
}

# old data nets that are now empty
foreach name $old_names {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr nets_removed
  }
}

global_connect

set report [open $::env(ECO_REPORT) w]
puts $report "endpoints $endpoints"
puts $report "cells_added [llength $cells_added]"
puts $report "cells_removed [llength $cells_removed]"
puts $report "nets_added [llength $::eco_nets_added]"
puts $report "nets_removed $nets_removed"
foreach cell $cells_added {
  puts $report "added $cell"
}
foreach cell $cells_removed {
  puts $report "removed $cell"
}
close $report
puts "eco netlist: $endpoints endpoints, [llength $cells_added] cells added, [llength $cells_removed] removed"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUT).sdc

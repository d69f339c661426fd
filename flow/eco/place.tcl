# Places the patch's cells next to their logic with every other cell held,
# then repairs slew and capacitance on the changed nets alone.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_START).odb $::env(ECO_START).sdc

set block [ord::get_db_block]

proc read_added {path} {
  set names {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    if {[lindex $line 0] eq "added"} {
      lappend names [lindex $line 1]
    }
  }
  close $channel
  return $names
}

proc signal_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}

set added {}
foreach name [read_added $::env(ECO_CHANGED)] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: added cell $name is not in the database"
  }
  lappend added $inst
}
set is_added [dict create]
foreach inst $added {
  dict set is_added [$inst getName] 1
}

# start each cell at the mean of the pins it connects to, again and again, so
# that chains of new cells settle between their ends
set located [dict create]
for {set pass 0} {$pass < 12} {incr pass} {
  foreach inst $added {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach net [signal_nets $inst] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other eq $inst} {
          continue
        }
        set name [$other getName]
        if {[dict exists $is_added $name] && ![dict exists $located $name]} {
          continue
        }
        lassign [$other getLocation] x y
        incr sum_x $x
        incr sum_y $y
        incr count
      }
    }
    if {$count} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      $inst setPlacementStatus PLACED
      dict set located [$inst getName] 1
    }
  }
}
foreach inst $added {
  if {![dict exists $located [$inst getName]]} {
    error "eco: no placed neighbour for [$inst getName]"
  }
}

# Free the rows near each new cell: only filler cells are taken out here,
# and the fill stage puts filler back in every gap.
set window_x [expr {3 * [$block getDbUnitsPerMicron]}]
set window_y [expr {round(0.27 * [$block getDbUnitsPerMicron])}]
set fillers_removed 0
set spacers {}
foreach other [$block getInsts] {
  if {[[$other getMaster] getType] eq "CORE_SPACER"} {
    lappend spacers $other
  }
}
set targets {}
foreach inst $added {
  lappend targets [$inst getLocation]
}
foreach spacer $spacers {
  set bbox [$spacer getBBox]
  set low_x [$bbox xMin]
  set high_x [$bbox xMax]
  set low_y [$bbox yMin]
  foreach target $targets {
    lassign $target x y
    if {$high_x > $x - $window_x && $low_x < $x + $window_x && abs($low_y - $y) <= 2 * $window_y} {
      odb::dbInst_destroy $spacer
      incr fillers_removed
      break
    }
  }
}

# hold every other cell while the new ones are legalized
proc hold_others {block is_added} {
  set held [dict create]
  foreach inst [$block getInsts] {
    if {[dict exists $is_added [$inst getName]]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      dict set held [$inst getName] $status
      $inst setPlacementStatus LOCKED
    }
  }
  return $held
}

proc release_others {block held} {
  dict for {name status} $held {
    [$block findInst $name] setPlacementStatus $status
  }
}

set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set held [hold_others $block $is_added]
detailed_placement
release_others $block $held

# slew and capacitance on the changed nets, every other net and cell untouched
estimate_parasitics -placement
set changed [dict create]
foreach inst $added {
  foreach net [signal_nets $inst] {
    dict set changed [$net getName] 1
  }
}
set frozen_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $changed [$net getName]]} {
    lappend frozen_nets [$net getName]
  }
}
set frozen_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $is_added [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
    lappend frozen_cells [$inst getName]
  }
}
set_dont_touch [get_nets $frozen_nets]
set_dont_touch [get_cells $frozen_cells]
set before [llength [get_cells *]]
repair_design
set repair_buffers [expr {[llength [get_cells *]] - $before}]
unset_dont_touch [get_nets $frozen_nets]
unset_dont_touch [get_cells $frozen_cells]

if {$repair_buffers} {
  set held [hold_others $block [dict create]]
  foreach inst [$block getInsts] {
    if {[dict exists $is_added [$inst getName]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  release_others $block [dict create]
  detailed_placement
  release_others $block $held
  foreach inst $added {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

set report [open $::env(ECO_REPORT) w]
puts $report "fillers_removed $fillers_removed"
puts $report "repair_buffers $repair_buffers"
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $report "placed [$inst getName] [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}
close $report
puts "eco place: [llength $added] cells placed, $fillers_removed fillers removed, $repair_buffers repair buffers"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUT).odb
orfs_write_sdc $::env(RESULTS_DIR)/$::env(ECO_OUT).sdc

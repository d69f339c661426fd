set stage $::env(HANDOFF_STAGE)

# abstracts and timing views, read as a library would be
if {$stage eq "views"} {
  foreach lef $::env(HANDOFF_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
  }
  set corner $::env(HANDOFF_CORNER)
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach name $::env(HANDOFF_CELLS) {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      error "handoff_readback: no LEF macro $name"
    }
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    set pins [llength [get_lib_pins ${name}_$corner/$name/*]]
    puts [format "readback lef %s class %s size %.3f by %.3f um signal pins %d, Liberty %s_%s pins %d" $name \
      [$master getType] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] \
      $signals $name $corner $pins]
    if {$pins != $signals} {
      error "handoff_readback: $name has $signals signal pins in its LEF and $pins in ${name}_$corner"
    }
  }
  puts "readback views done"
  exit
}

# one level, one corner and one mode: netlist, parasitics and constraints
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
foreach netlist $::env(HANDOFF_NETLISTS) {
  read_verilog $netlist
}
set level $::env(HANDOFF_LEVEL)
if {$level eq "nhu_top"} {
  link_design -hier nhu_top
} else {
  link_design $level
}

# A load that the SDC sets after the parasitics is timed only once they are
# read again.
proc read_parasitics {} {
  read_spef $::env(HANDOFF_SPEF)
  if {$::level ne "nhu_top"} {
    return
  }
  foreach index {0 1 2 3} {
    if {[llength [get_cells u_replica$index]] != 1} {
      error "handoff_readback: no partition u_replica$index"
    }
    read_spef -path u_replica$index $::env(HANDOFF_REPLICA_SPEF)
  }
}
read_parasitics
read_sdc $::env(HANDOFF_SDC)
if {$::env(HANDOFF_EXTRA_SDC) ne ""} {
  read_sdc $::env(HANDOFF_EXTRA_SDC)
}
read_parasitics

# Outputs that drive nothing (the unused carry of a full adder, the open
# output of a spare cell) have no wire to extract. Every other driver must be
# annotated. A spare output has no net at all, for which the query gives
# NULL, and that is tested first, because a query of the pins of NULL warns.
with_output_to_variable text {report_parasitic_annotation -report_unannotated}
set unannotated 0
set dangling 0
foreach line [split $text "\n"] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  incr unannotated
  set net [get_nets -of_objects [get_pins $name]]
  if {$net in {"" NULL} || ([llength [get_pins -of_objects $net -filter "direction == input"]] == 0
      && [llength [get_ports -quiet -of_objects $net]] == 0)} {
    incr dangling
  } else {
    puts "unannotated driver $name"
  }
}
puts "readback spef unannotated drivers $unannotated, of which $dangling drive nothing"
if {$unannotated != $dangling} {
  error "handoff_readback: [expr {$unannotated - $dangling}] drivers without parasitics"
}
puts [format "readback %s %s instances %d nets %d ports %d clocks %s" $level [file tail $::env(HANDOFF_SDC)] \
  [llength [get_cells -hierarchical *]] [llength [get_nets -hierarchical *]] [llength [get_ports *]] \
  [lsort [lmap clock [all_clocks] {get_name $clock}]]]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
puts "readback done"

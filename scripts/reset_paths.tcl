proc fail {message} {
  puts "reset_paths: FAIL $message"
  exit 1
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
if {![file isfile $::env(CHECK_DEF)]} {
  fail "no database $::env(CHECK_DEF)"
}
read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
}
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

proc registers {pattern} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    if {[regexp {DFF|SDF} [get_property $cell ref_name]]} {
      lappend found $cell
    }
  }
  return $found
}

set report [open $::env(CHECK_REPORT) w]
set direct 0

# The timer leaves the clear arcs of flip-flops out, so the assertion that a
# synchronizer passes on through its clear is timed nowhere. Only the one
# register stage behind each synchronizer may take its output; every other
# register must take the reset from that stage, at a clock edge.
foreach {domain sync stage} {
  ring u_ring_interface.u_ring_reset_sync.second_stage u_ring_interface.ring_reset_n
  core u_core_reset.u_sync.second_stage u_core_reset.assert_stage_n
} {
  set cells [registers "$sync*"]
  if {[llength $cells] != 1} {
    fail "[llength $cells] registers match $sync"
  }
  set paths [find_timing_paths -from $cells -path_delay max -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $paths] == 0} {
    fail "no timed path from $sync"
  }
  set endpoints {}
  foreach path $paths {
    set name [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {[string match "$stage*" $name]} {
      puts $report "$domain\tsynchronizer\t$name\tstage\t[format %.1f $slack]"
    } else {
      puts $report "$domain\tsynchronizer\t$name\tdirect\t[format %.1f $slack]"
      lappend endpoints $name
    }
  }
  puts "reset_paths $domain: [llength $endpoints] register inputs take the synchronizer's output straight"
  incr direct [llength $endpoints]

  # what the stage feeds, with the worst setup and hold slack
  set stage_cells [registers "$stage*"]
  if {[llength $stage_cells] == 0} {
    puts "reset_paths $domain: no register stage $stage"
    continue
  }
  foreach delay {max min} check {setup hold} {
    set paths [find_timing_paths -from $stage_cells -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      puts $report "$domain\tstage\t[get_full_name [get_property $path endpoint]]\t$check\t[format %.1f $slack]"
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts "reset_paths $domain: stage $stage reaches [llength $paths] register inputs, worst $check slack [format %.1f $worst] ps"
  }
}
close $report

if {$direct} {
  puts "reset_paths: FAIL $direct register inputs take a reset assertion through untimed paths"
  exit 1
}
puts "reset_paths: PASS"

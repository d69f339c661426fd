if {[info exists ::env(NHU_TIMING_TOOL_TCL)] && $::env(NHU_TIMING_TOOL_TCL) ne ""} {
  source $::env(NHU_TIMING_TOOL_TCL)
}

set timing_corners $::env(CORNERS)
foreach corner {slow fast} {
  if {$corner ni $timing_corners} {
    error "timing_setup: no $corner corner among $timing_corners"
  }
}

# Without NHU_TIMING_SPEF the parasitics that the session already holds
# stay, which is right for estimates before routing only.
proc timing_setup_parasitics {corners} {
  if {![info exists ::env(NHU_TIMING_SPEF)] || $::env(NHU_TIMING_SPEF) eq ""} {
    return
  }
  foreach corner $corners {
    read_spef -corner $corner $::env(NHU_TIMING_SPEF)
  }
}

# port delays as the timer holds them: kind, port, clock, side, delay, reference pin
proc timing_setup_port_delays {} {
  set channel [file tempfile written .sdc]
  close $channel
  write_sdc -no_timestamp -digits 6 $written
  set channel [open $written]
  set lines [split [read $channel] \n]
  close $channel
  file delete $written

  set delays {}
  foreach line $lines {
    if {![regexp {^set_(input|output)_delay } $line]} continue
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{([^\}]+)\}\] -(min|max) -add_delay(?: -reference_pin \[get_pins \{([^\}]+)\}\])? \[get_ports \{([^\}]+)\}\]$} \
        $line -> kind delay clock side reference port]} {
      error "timing_setup: cannot read the port delay: $line"
    }
    lappend delays [list $kind $port $clock $side $delay $reference]
  }
  return $delays
}

proc timing_setup_arrival {pin corner side} {
  with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
  if {![regexp {\(\S+ \^\) r\s+([-\d.]+):([-\d.]+)} $text -> early late]} {
    error "timing_setup: no rising clock arrival at [get_full_name $pin] at the $corner corner"
  }
  expr {$side eq "max" ? $late : $early}
}

set_propagated_clock [all_clocks]
timing_setup_parasitics $timing_corners

# Port delays count from a register near the mean clock arrival. A written
# SDC keeps the register that was picked right after the tree was built,
# and a port whose delays the SDC adds with -add_delay (scan_in[8] at the
# top) also keeps the delay from the ideal clock of the SDC before the
# tree. Every port delay is removed and the mode's SDC read again on the
# parasitics of this layout, then the parasitics once more, because a load
# set after them is not timed.
set removed 0
foreach entry [lsort -unique [lmap delay [timing_setup_port_delays] {lrange $delay 0 2}]] {
  lassign $entry kind port clock
  unset_${kind}_delay -clock [get_clocks $clock] [get_ports $port]
  incr removed
}
set ::clock_tree_built 1
read_sdc $::env(NHU_TIMING_SDC)
set_propagated_clock [all_clocks]
timing_setup_parasitics $timing_corners

# Sign-off times an output delay with a reference pin against that pin's
# late arrival for setup and its early arrival for hold, with no credit for
# the shared clock path. The layout's timer does the opposite, so it reads
# such ports worse by the gap between the early and the late clock path.
# Each delay becomes a plain number taken from the slow corner's late
# arrival for setup and the fast corner's early arrival for hold, so those
# two checks match sign-off. Setup at the fast corner and hold at the slow
# corner then read these ports too well, by the tree's spread between the
# corners, and must not be judged here.
set outputs [dict create]
foreach delay [timing_setup_port_delays] {
  lassign $delay kind port clock side value reference
  if {$kind ne "output" || $reference eq ""} continue
  set corner [expr {$side eq "max" ? "slow" : "fast"}]
  set arrival [timing_setup_arrival [get_pins $reference] $corner $side]
  dict lappend outputs $port [list $clock $side [expr {$value - $arrival}]]
}
dict for {port delays} $outputs {
  foreach clock [lsort -unique [lmap entry $delays {lindex $entry 0}]] {
    unset_output_delay -clock [get_clocks $clock] [get_ports $port]
  }
  foreach entry $delays {
    lassign $entry clock side value
    set_output_delay $value -clock [get_clocks $clock] -$side -add_delay [get_ports $port]
  }
}
utl::info FLW 170 "timing setup: $removed port delays read again, [dict size $outputs] outputs timed against plain clock edges"

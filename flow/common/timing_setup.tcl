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

# Sign-off times each corner in a session of its own and counts a port's
# delays from the register nearest that corner's mean clock arrival: its
# late arrival for setup, its early arrival for hold, with no credit for the
# shared clock path. With both corners in one session the SDC picks one
# register for both, which sat 40 to 50 ps after the mean at FF on the 1.2
# GHz top, so the flow put hold cells on outputs that sign-off passed by
# over 130 ps. Every output delay with a reference register becomes a plain
# number, from the slow corner's register for -max and the fast corner's
# for -min. Setup at the fast corner and hold at the slow corner then read
# outputs wrongly and must not be judged here. Input delays keep their
# register unless the SDC is read with plain port delays, because sign-off's
# SDC helper refuses to unset a referenced input delay, on which OpenSTA can
# crash.

# register clock pins of a clock with their latency at one corner, midway
# between early and late, from sign-off's SDC helper in either of its forms
proc timing_setup_sinks {clock corner} {
  if {[info commands ::clock_arrival::sinks] ne ""} {
    set found [::clock_arrival::sinks $clock]
    return [expr {[dict exists $found $corner] ? [dict get $found $corner] : {}}]
  }
  lassign [::clock_arrival::measure $clock] name all means
  set pins {}
  dict for {pin corners} $all {
    if {[dict exists $corners $corner]} {
      dict set pins $pin [dict get $corners $corner]
    }
  }
  return $pins
}

proc timing_setup_reference {clock corner} {
  set pins [timing_setup_sinks $clock $corner]
  if {![dict size $pins]} {
    error "timing_setup: no register of $clock at the $corner corner"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
  set best ""
  dict for {pin time} $pins {
    set off [expr {abs($time - $mean)}]
    if {$best eq "" || $off < [lindex $best 0]} {
      set best [list $off $pin]
    }
  }
  lindex $best 1
}

proc timing_setup_reference_both {clock} {
  set gaps [dict create]
  foreach corner {slow fast} {
    set pins [timing_setup_sinks $clock $corner]
    if {![dict size $pins]} {
      error "timing_setup: no register of $clock at the $corner corner"
    }
    set mean [expr {[tcl::mathop::+ {*}[dict values $pins]] / [dict size $pins]}]
    dict for {pin time} $pins {
      dict lappend gaps $pin [expr {abs($time - $mean)}]
    }
  }
  set best ""
  dict for {pin off} $gaps {
    if {[llength $off] != 2} continue
    set worst [tcl::mathfunc::max {*}$off]
    if {$best eq "" || $worst < [lindex $best 0]} {
      set best [list $worst $pin]
    }
  }
  lindex $best 1
}

# With NHU_PLAIN_PORT_DELAYS the mode's SDC sets every port delay from the
# ideal clock edge, and each one gets its own corner's reference here,
# inputs as well as outputs.
set plain [expr {[info exists ::env(NHU_PLAIN_PORT_DELAYS)] && $::env(NHU_PLAIN_PORT_DELAYS)}]
set references [dict create]
set ports [dict create]
foreach delay [timing_setup_port_delays] {
  lassign $delay kind port clock side value reference
  if {$plain} {
    if {$reference ne ""} {
      error "timing_setup: $kind delay of $port has a reference pin although the SDC was read with plain port delays"
    }
  } elseif {$kind ne "output" || $reference eq ""} {
    continue
  }
  set corner [expr {$side eq "max" ? "slow" : "fast"}]
  if {![dict exists $references $clock,$corner]} {
    dict set references $clock,$corner [timing_setup_reference $clock $corner]
  }
  if {$kind eq "input"} {
    if {$side eq "min"} {
      if {![dict exists $references $clock,both]} {
        dict set references $clock,both [timing_setup_reference_both $clock]
      }
      dict lappend ports [list $kind $port] [list $clock $side $value [dict get $references $clock,both]]
    } else {
      dict lappend ports [list $kind $port] [list $clock $side $value [dict get $references $clock,$corner]]
    }
    continue
  }
  set arrival [timing_setup_arrival [dict get $references $clock,$corner] $corner $side]
  dict lappend ports [list $kind $port] [list $clock $side [expr {$value - $arrival}] {}]
}

# An input keeps a reference register for each side: for its late side the
# register nearest the SS mean, and for its early side the register nearest
# the mean at both corners, because sign-off also judges hold at SS and a
# delay of one session serves both.
dict for {key delays} $ports {
  lassign $key kind port
  foreach clock [lsort -unique [lmap entry $delays {lindex $entry 0}]] {
    unset_${kind}_delay -clock [get_clocks $clock] [get_ports $port]
  }
  foreach entry $delays {
    lassign $entry clock side value reference
    if {$reference ne ""} {
      set_${kind}_delay $value -clock [get_clocks $clock] -$side -add_delay -reference_pin $reference [get_ports $port]
    } else {
      set_${kind}_delay $value -clock [get_clocks $clock] -$side -add_delay [get_ports $port]
    }
  }
}
utl::info FLW 170 "timing setup: $removed port delays read again, [dict size $ports] ports timed against plain clock edges"
dict for {key pin} $references {
  utl::info FLW 171 "timing setup: reference of [string map {, { at }} $key] is [get_full_name $pin]"
}

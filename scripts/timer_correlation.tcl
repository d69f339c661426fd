set setup $::env(CORRELATION_SETUP)
if {$setup ni {final eco open_spef joint fixed_own fixed}} {
  error "timer_correlation: unknown setup $setup"
}

# libraries, one set for each corner, as the flow reads them
source $::env(CORRELATION_PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $::env(CORRELATION_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
if {[info exists ::env(CORRELATION_DEF)] && $::env(CORRELATION_DEF) ne ""} {
  foreach lef $::env(CORRELATION_LEFS) {
    read_lef $lef
  }
  read_def $::env(CORRELATION_DEF)
} else {
  read_db $::env(CORRELATION_DB)
}

# a bad input for the check edits the layout here
if {[info exists ::env(CORRELATION_EDIT)] && $::env(CORRELATION_EDIT) ne ""} {
  source $::env(CORRELATION_EDIT)
}

# The flow reads a written SDC right after the database. The shift mode has
# none, so its SDC is read the way the clock tree stage reads the functional
# one, on the unannotated tree.
set ::clock_tree_built 1
read_sdc $::env(CORRELATION_SDC)
source $::env(CORRELATION_PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]

# The final report reads its own extraction once for both corners. The ECO
# stages extract without reading the result, so their timer sees no wires.
# open_spef and joint are the steps from there to the fixed setup: the open
# extractor's parasitics, then the layout tool's own timing setting.
switch $setup {
  final {
    read_spef $::env(CORRELATION_SPEF)
  }
  eco {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(CORRELATION_RULES)
  }
  open_spef {
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(CORRELATION_SPEF)
    }
  }
  joint {
    source $::env(NHU_TIMING_TOOL_TCL)
    foreach corner {slow fast} {
      read_spef -corner $corner $::env(CORRELATION_SPEF)
    }
  }
  fixed {
    set ::env(NHU_TIMING_SPEF) $::env(CORRELATION_SPEF)
    set ::env(NHU_TIMING_SDC) $::env(CORRELATION_MODE_SDC)
    source $::env(CORRELATION_TIMING_SETUP)
  }
  fixed_own {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(CORRELATION_RULES)
    set ::env(NHU_TIMING_SPEF) $::env(CORRELATION_OUT).spef
    write_spef $::env(NHU_TIMING_SPEF)
    set ::env(NHU_TIMING_SDC) $::env(CORRELATION_MODE_SDC)
    source $::env(CORRELATION_TIMING_SETUP)
  }
}

proc slack_text {paths} {
  if {![llength $paths]} {
    return none
  }
  format %.2f [get_property [lindex $paths 0] slack]
}

proc start_point {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  get_cells [file dirname $name]
}

proc end_point {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  get_pins $name
}

set out [open $::env(CORRELATION_OUT) w]

# sign-off's worst paths, each from its startpoint to its endpoint
set channel [open $::env(CORRELATION_REQUESTS)]
set requests [split [string trim [read $channel]] \n]
close $channel
foreach request $requests {
  lassign [split $request \t] corner side start end
  set paths [find_timing_paths -from [start_point $start] -to [end_point $end] -path_delay $side -scene $corner]
  puts $out [join [list path $corner $side [slack_text $paths] $start $end] \t]
}

# the session's own worst path at each corner
foreach corner {slow fast} {
  foreach side {max min} {
    set paths [find_timing_paths -path_delay $side -scene $corner -group_path_count 1 -sort_by_slack]
    set start [expr {[llength $paths] ? [get_full_name [get_property [lindex $paths 0] startpoint]] : "-"}]
    set end [expr {[llength $paths] ? [get_full_name [get_property [lindex $paths 0] endpoint]] : "-"}]
    puts $out [join [list worst $corner $side [slack_text $paths] $start $end] \t]
  }
}

# every endpoint's worst path, for the comparison beyond the worst ones
foreach corner {slow fast} {
  foreach side {max min} {
    foreach path [find_timing_paths -path_delay $side -scene $corner -group_path_count 10000000 -endpoint_path_count 1] {
      puts $out [join [list endpoint $corner $side [format %.2f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]] \t]
    }
  }
}
puts $out end
close $out

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_LEVEL)

# A load that the SDC sets after the parasitics is timed only once they are
# read again, and the helper needs them before the SDC to find the tree.
set resolve [expr {$::env(HANDOFF_STAGE) eq "resolve"}]
read_spef $::env(HANDOFF_SPEF)
set clock_tree_built $resolve
read_sdc $::env(HANDOFF_SDC)
read_spef $::env(HANDOFF_SPEF)
set_propagated_clock [all_clocks]

# clock arrival at the register that the helper picks, rising edge
if {$resolve} {
  set out [open $::env(HANDOFF_OUT).arrivals w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
      error "handoff_sdc: no reference pin for $name, the tree is not seen"
    }
    set pin [lindex $words 3]
    set label [get_full_name $pin]
    set rise [sta::time_sta_ui [lindex [$clock waveform] 0]]
    with_output_to_variable text [list report_arrival -digits 6 $pin]
    if {![regexp "\\($name \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      error "handoff_sdc: no rising arrival of $name at $label"
    }
    set mean [mean_clock_arrival $name]
    puts $out [format "clock %s pin %s early %.6f late %.6f mean %.6f" $name $label \
      [expr {$early - $rise}] [expr {$late - $rise}] $mean]
  }
  close $out
}

# worst slack through every port, setup and hold
set out [open $::env(HANDOFF_OUT).ports w]
foreach port [get_ports *] {
  puts $out [format "port %s %s %s %s" [get_full_name $port] [get_property $port direction] \
    [get_property $port slack_max] [get_property $port slack_min]]
}
close $out
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

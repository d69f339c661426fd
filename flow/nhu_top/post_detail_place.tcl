# Every input port but the clocks drives one buffer of its own. Port
# buffering passes by core_rst_n, whose only loads are the asynchronous
# clears of its synchronizer.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffer BUFx4_ASAP7_75t_[expr {[info exists ::env(PORT_BUFFER_VT)] ? $::env(PORT_BUFFER_VT) : "R"}]
set added 0

# Where the delay cells may serve hold repair, the placement's sizing can
# also take one for a port buffer, as the smallest buffer. Every port keeps
# a buffer at placement, and hold repair may size it later.
set buffer_master [[ord::get_db] findMaster $port_buffer]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {[string match HB* [[$inst getMaster] getName]]} {
    $inst swapMaster $buffer_master
  }
}
set lanes_kept [expr {[info exists ::env(LANE_HOLD_CHAINS)] && !$::env(LANE_HOLD_CHAINS)}]

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] in {POWER GROUND CLOCK}} continue
  if {[$bterm getName] in {core_clk ring_clk}} continue
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} continue
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set label input_[regsub -all {\W} [$bterm getName] _]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer \
    -location [list [expr {[$box xMax] / double($dbu) + 1.0}] [expr {[$box yMin] / double($dbu)}]] \
    -buffer_name $label -net_name ${label}_out
  incr added
}

# Without the lane hold chains, the lane input buffers and the nets to the
# partition pins are kept as they are, so that no repair puts hold delay
# or a delay cell ahead of a partition pin. The partition holds these
# inputs on its register branches.
if {$lanes_kept} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || ![string match lane_req_* [$bterm getName]]} continue
    set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
    $buffer setDoNotTouch 1
    [[$buffer findITerm Y] getNet] setDoNotTouch 1
  }
}

# Every output port is driven by a buffer that drives nothing else. The
# scan stitch joins the scan outputs to their chains after port buffering.
set master [[ord::get_db] findMaster $port_buffer]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
  set driver [$net getFirstOutput]
  if {[llength [$net getITerms]] == 1 && $driver ne "NULL"
      && [string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set label output_[regsub -all {\W} [$bterm getName] _]
  set buffer [odb::dbInst_create $block $master $label]
  set out [odb::dbNet_create $block ${label}_out]
  $bterm disconnect
  $bterm connect $out
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [expr {[$box xMax] + $dbu}] [$box yMin]
  $buffer setPlacementStatus PLACED
  incr added
}
global_connect

if {$added} {
  detailed_placement
  utl::info FLW 134 "$added ports got a buffer after placement"
}

source $::env(FLOW_COMMON)/post_detail_place.tcl

# worst endpoints with their start, end and the cells between, for the RTL
set report [open $::env(REPORTS_DIR)/3_place_paths.rpt w]
puts $report [format "%8s %6s  %s" slack_ps levels "startpoint -> endpoint, then the cells"]
set path_ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -sort_by_slack]
foreach path_end [lrange $path_ends 0 99] {
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      lappend cells "[get_full_name [get_cells -of_objects $pin]]:[get_property [get_cells -of_objects $pin] ref_name]"
    }
  }
  puts $report [format "%8.1f %6d  %s -> %s" [get_property $path_end slack] [llength $cells] \
    [get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]]
  puts $report "                 [join $cells { }]"
}
close $report

# Good input for the lane input check, made from a top with hold cells on
# its lane inputs: every cell between a port buffer and its partition pin is
# removed and the pin joins the port buffer's output net. The check must
# pass on the result.
foreach bterm [$block getBTerms] {
  if {![string match lane_req_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
  set port_buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set buffered [[$port_buffer findITerm Y] getNet]
  set cells {}
  set pins {}
  set work [list $buffered]
  while {[llength $work]} {
    set net [lindex $work 0]
    set work [lrange $work 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend pins $iterm
      } else {
        lappend cells $inst
        lappend work [[$inst findITerm Y] getNet]
      }
    }
  }
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $buffered
  }
  foreach inst $cells {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}

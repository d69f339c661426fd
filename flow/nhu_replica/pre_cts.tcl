# Clock wires of the tree are estimated as M5, where the router puts them.
set_wire_rc -clock -layer M5

# The SRAMs' clock pins leave core_clk until the register tree is built, so
# that the tree builder puts them on no macro tree of their own.
# With MACRO_CLOCK_GATES an SRAM is clocked through its wrapper's clock
# gate, whose clock pin is a register sink of the tree, and stays there.
set block [ord::get_db_block]
set ::macro_clock_pins {}
set gated 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {[info exists ::env(MACRO_CLOCK_GATES)] && $::env(MACRO_CLOCK_GATES) && $net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      incr gated
      continue
    }
  }
  if {$net eq "NULL" || [$net getName] ne "core_clk"} {
    utl::error FLW 141 "[$inst getName]/clk is not on core_clk"
  }
  $pin disconnect
  lappend ::macro_clock_pins $pin
}
utl::info FLW 142 "[llength $::macro_clock_pins] macro clock pins wait for the register tree, $gated behind their clock gates"

# With LANE_VALID_KEPT, no hold cell goes on a lane valid input ahead of
# the split into the clock-gate enables of the spare entries and the
# registers, so that hold repair delays the register branches only.
if {[info exists ::env(LANE_VALID_KEPT)] && $::env(LANE_VALID_KEPT)} {
  foreach bterm [$block getBTerms] {
    if {![string match lane_req_valid* [$bterm getName]]} continue
    set net [$bterm getNet]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        [[$inst findITerm Y] getNet] setDoNotTouch 1
      }
    }
  }
}

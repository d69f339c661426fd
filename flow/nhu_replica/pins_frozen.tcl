# Every signal pin where the routed partition of release 1.0 has it, so that
# a later implementation keeps that abstract's pins exactly.
set block [ord::get_db_block]
set channel [open $::env(FROZEN_PINS)]
set placed 0
foreach line [split [read $channel] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line \t] name layer x y width height
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 125 "frozen pin $name is not a port of [$block getName]"
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
  incr placed
}
close $channel

set ports [llength [lmap bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set bterm
}]]
if {$placed != $ports} {
  utl::error FLW 126 "$placed frozen pins for $ports signal ports"
}
utl::info FLW 127 "$placed pins placed as frozen"

# Bad input for the partition's equivalence: the first inverter that drives
# a register's D input becomes a buffer of the same threshold voltage.
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [[$inst getMaster] getName]
  if {![regexp {^INVx\w+_ASAP7_75t_(\w+)$} $master -> vt]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "SIGNAL"} continue
  set registers 0
  foreach load [$output getITerms] {
    if {[[$load getMTerm] getName] eq "D"} {
      incr registers
    }
  }
  set buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt]
  if {$registers == 0 || $buffer eq "NULL"} continue
  $inst swapMaster $buffer
  puts "bad input: [$inst getName] is now [$buffer getName] in place of $master"
  break
}

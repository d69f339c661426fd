# Bad input for the top's equivalence: the first NAND2 of the top's own logic
# is taken out and its loads are joined to its input A, so the next state of
# the registers behind it no longer follows input B.
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match NAND2* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  set input [[$inst findITerm A] getNet]
  if {$output eq "NULL" || $input eq "NULL" || [llength [$output getBTerms]] > 0} continue
  foreach load [$output getITerms] {
    if {[$load getInst] ne $inst} {
      $load disconnect
      $load connect $input
    }
  }
  puts "bad input: removed [$inst getName] ([[$inst getMaster] getName]), its loads now on [$input getName]"
  odb::dbInst_destroy $inst
  break
}

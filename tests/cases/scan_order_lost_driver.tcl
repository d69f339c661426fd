# Bad input for the scan order: a buffer that drives logic loses its output,
# as a buffer of an old hop that also fed logic would, so its loads must be
# reported without a driver.
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "SIGNAL" || [llength [$output getITerms]] < 3} continue
  [$inst findITerm Y] disconnect
  puts "bad input: [$inst getName] no longer drives [$output getName]"
  break
}

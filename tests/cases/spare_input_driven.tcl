# one spare NAND2 input moved from its tie onto the output net of a logic NAND2
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match NAND2* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]
      && [[$inst findITerm Y] getNet] ne "NULL"} break
}
set spare [$block findInst spare_g04_nand1]
set tie [$block findNet spare_g04_hi]
$spare setDoNotTouch 0
$tie setDoNotTouch 0
set input [$spare findITerm A]
$input disconnect
$input connect [[$inst findITerm Y] getNet]
$spare setDoNotTouch 1
$tie setDoNotTouch 1

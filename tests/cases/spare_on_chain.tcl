# spare_g00_flop stitched into a chain ahead of the first scan flop found
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]
      && [[$inst findITerm SI] getNet] ne "NULL"} break
}
set spare [$block findInst spare_g00_flop]
set chain_in [[$inst findITerm SI] getNet]
set hop [odb::dbNet_create $block eco_spare_hop]
[$block findNet spare_g00_lo] setDoNotTouch 0
[$spare findITerm SI] disconnect
[$spare findITerm SI] connect $chain_in
[$spare findITerm QN] connect $hop
[$inst findITerm SI] disconnect
[$inst findITerm SI] connect $hop
[$block findNet spare_g00_lo] setDoNotTouch 1
puts "spare_g00_flop stitched ahead of [$inst getName]"

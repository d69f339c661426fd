# one spare NOR2 output drives a new inverter beside it
set block [ord::get_db_block]
set spare [$block findInst spare_g03_nor1]
set load [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_R] eco_load]
lassign [$spare getLocation] x y
$load setLocation [expr {$x + [[$spare getMaster] getWidth]}] $y
$load setPlacementStatus PLACED
set net [odb::dbNet_create $block eco_load_in]
$spare setDoNotTouch 0
[$spare findITerm Y] connect $net
[$load findITerm A] connect $net
$spare setDoNotTouch 1

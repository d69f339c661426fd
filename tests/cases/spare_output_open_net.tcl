# one spare XOR2 output on a net of its own with no load
set block [ord::get_db_block]
set spare [$block findInst spare_g01_xor]
$spare setDoNotTouch 0
[$spare findITerm Y] connect [odb::dbNet_create $block eco_open]
$spare setDoNotTouch 1

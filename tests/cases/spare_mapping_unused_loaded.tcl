# after the fixture: spare_g01_xor, which no mapping row names, drives the
# scan input of upd_index_q[5] while its inputs stay tied
set block [ord::get_db_block]
set spare [$block findInst spare_g01_xor]
set stray [odb::dbNet_create $block b1_fixture_stray]
$spare setDoNotTouch 0
[$spare findITerm Y] connect $stray
$spare setDoNotTouch 1
set load [[$block findInst {upd_index_q[5]$_SDFF_PP0_}] findITerm SI]
$load disconnect
$load connect $stray

# one spare flop's clock on its group's tie-low net, an unclocked register
set block [ord::get_db_block]
set tie [$block findNet spare_g00_lo]
set clock [[$block findInst spare_g00_flop] findITerm CLK]
$tie setDoNotTouch 0
$clock disconnect
$clock connect $tie
$tie setDoNotTouch 1

# one spare inverter sized up in place
set block [ord::get_db_block]
set inst [$block findInst spare_g02_inv0]
$inst setDoNotTouch 0
$inst swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_R]
$inst setDoNotTouch 1

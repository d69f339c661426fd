# A bad input for scripts/check_floorplan.tcl with the four-bank column: the
# two halves of encapsulation bank 1 slot 0 trade places, so that the low
# half stands under the high half.
read_db $::env(GOOD_DB)
set block [ord::get_db_block]
set low [$block findInst u_enc_bank1_slot0.u_low]
set high [$block findInst u_enc_bank1_slot0.u_high]
lassign [$low getLocation] low_x low_y
lassign [$high getLocation] high_x high_y
foreach inst [list $low $high] {
  $inst setPlacementStatus PLACED
}
$low setLocation $high_x $high_y
$high setLocation $low_x $low_y
foreach inst [list $low $high] {
  $inst setPlacementStatus FIRM
}
write_db $::env(BAD_DB)

# the first hold cell of the repair becomes an inverter of the same footprint
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]]} break
}
$inst swapMaster [[ord::get_db] findMaster INVx1_ASAP7_75t_L]

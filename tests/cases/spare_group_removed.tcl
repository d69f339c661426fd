# group g05 taken out with its tie nets
set block [ord::get_db_block]
foreach side {hi lo} {
  [$block findNet spare_g05_$side] setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[string match spare_g05_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
foreach side {hi lo} {
  odb::dbNet_destroy [$block findNet spare_g05_$side]
}

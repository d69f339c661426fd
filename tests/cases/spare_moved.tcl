# one spare NAND2 moved 3 um east of its group's position
set block [ord::get_db_block]
set inst [$block findInst spare_g07_nand0]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 3 * [$block getDbUnitsPerMicron]}] $y
$inst setPlacementStatus FIRM

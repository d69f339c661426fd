read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set die [$block getDieArea]

set out [open $::env(HANDOFF_OUT) w]
puts $out "block [$block getName] dbu [$block getDbUnitsPerMicron] die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $out "pin [$bterm getName] [$bterm getIoType] [$bterm getSigType] [[$box getTechLayer] getName]\
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out

# The routed top as flat timing reads it: its netlist without tap, fill and
# decap cells, and its DEF for extraction. An inner net that carries the
# name of a port bit that it does not drive is renamed first, as the
# project's flat timing does, so that netlist and parasitics agree.
read_db $::env(SCAN_OUT_DB)
set block [ord::get_db_block]
foreach net [$block getNets] {
  set bterm [$block findBTerm [$net getName]]
  if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
    $net rename "renamed_[regsub -all {\W} [$net getName] _]"
  }
}
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_OUT_NETLIST)
write_def $::env(SCAN_OUT_DEF)

# the connections of spare_mapping_fixture.tsv: spare_g01_flop joins the chain
# between upd_index_q[3] and upd_index_q[2]
set block [ord::get_db_block]
proc reconnect {iterm net} {
  $iterm disconnect
  $iterm connect $net
}
proc pin_of {inst pin} {
  [[ord::get_db_block] findInst $inst] findITerm $pin
}

set nand [$block findInst spare_g01_nand0]
set nor [$block findInst spare_g01_nor0]
set flop [$block findInst spare_g01_flop]
set decode [odb::dbNet_create $block b1_fixture_decode]
set strobe [odb::dbNet_create $block b1_fixture_strobe]
set hop [odb::dbNet_create $block b1_fixture_hop]

# ties and spares are dont_touch
foreach side {hi lo} {
  [$block findNet spare_g01_$side] setDoNotTouch 0
}
$nand setDoNotTouch 0
$nor setDoNotTouch 0

reconnect [$nand findITerm A] [[pin_of {upd_index_q[1]$_SDFF_PP0_} QN] getNet]
reconnect [$nand findITerm B] [[pin_of {upd_index_q[8]$_SDFF_PP0_} QN] getNet]
[$nand findITerm Y] connect $decode

reconnect [$nor findITerm A] $decode
[$nor findITerm Y] connect $strobe

reconnect [$flop findITerm D] $strobe
reconnect [$flop findITerm SI] [[pin_of {upd_index_q[3]$_SDFF_PP0_} QN] getNet]
reconnect [$flop findITerm SE] [[pin_of {upd_index_q[2]$_SDFF_PP0_} SE] getNet]
[$flop findITerm QN] connect $hop
reconnect [pin_of {upd_index_q[2]$_SDFF_PP0_} SI] $hop

$nand setDoNotTouch 1
$nor setDoNotTouch 1
foreach side {hi lo} {
  [$block findNet spare_g01_$side] setDoNotTouch 1
}

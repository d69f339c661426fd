# Bad input for the scan order: after the new stitch, a hold cell hangs on
# the net of a hop and drives nothing, so it must be reported.
set flop [lindex [scan_sinks [[$block findBTerm "scan_in\[4\]"] getNet]] 0 1]
set cell [odb::dbInst_create $block [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L] scan_order_stranded]
[$cell findITerm A] connect [[$flop findITerm QN] getNet]

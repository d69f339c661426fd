# Bad input for the scan order of the partition: after the new stitch, the
# hundredth flop of chain 5 is taken off its chain, so the trace must stop
# at the flop ahead of it.
set net [[$block findBTerm "scan_in\[5\]"] getNet]
for {set index 1} {$index < 100} {incr index} {
  set net [[[lindex [scan_sinks $net] 0 1] findITerm QN] getNet]
}
set victim [lindex [scan_sinks $net] 0 1]
[$victim findITerm SI] disconnect
puts "took [$victim getName] off chain 5"

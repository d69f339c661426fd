# Bad input for the chain trace: the scan input of one flop in the middle of
# chain 5 is taken off its chain, so the trace must stop short of scan_out[5].
set victim [$block findInst {u_sequencer.state\[0\]$_SDFFE_PP0P_}]
set iterm [$victim findITerm SI]
$iterm disconnect

# Bad input for the lane input check: the pin lane_req_tag[3] of u_replica2
# is taken off its net, so port lane_req_tag[67] reaches no partition pin.
set partition [$block findInst u_replica2]
[$partition findITerm {lane_req_tag[3]}] disconnect

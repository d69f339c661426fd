# A bad input for the read-back of the hand-off: a delay on a port that
# neither level has.
set_input_delay -clock core_clk -max 400 [get_ports lane_req_priority*]

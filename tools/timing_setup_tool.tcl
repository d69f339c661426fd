# laypnr times the inputs of a gate that carry one signal as switching
# together, which sign-off's OpenSTA does not. It read the drain tracker's
# count loop at the top 26 ps worse than sign-off, so the flow's sessions
# time such inputs one by one.
set_joint_inputs 0

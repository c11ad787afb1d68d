# laypnr times the inputs of a gate that share one net as switching
# together, and adds a delay for that on top of the Liberty arc (5.7 ps on
# an OA222x2 whose A2 and C1 share a net). Sign-off's timer reads each arc
# alone, so the own timing sessions turn the term off.
set_joint_inputs 0

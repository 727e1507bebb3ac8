# time the inputs of a gate that share a net one by one, as sign-off does
set_joint_inputs 0

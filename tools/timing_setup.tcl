# The layout tool times the inputs of a gate that carry one signal as switching together, which the sign-off
# timer does not, so the project's own timing runs take them one by one.
set_joint_inputs 0

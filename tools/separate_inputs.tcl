# Tied inputs one at a time

# Time the inputs of a gate that share one net one by one, as the open timer of sign-off does, where laypnr
# by default times them as switching together.
set_joint_inputs 0

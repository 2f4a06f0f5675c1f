# Timing view settings

# Time the inputs of a gate that carry one signal one by one, as OpenSTA does
# at sign-off. Left at its default, the timer treats them as switching together
# and the slow model reads up to 6 ps less slack on four input ports.
set_joint_inputs 0

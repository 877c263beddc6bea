# Routed layouts are judged as the sign-off's timer does, with the inputs of a gate that carry one signal
# timed one at a time. Repair before routing keeps the router's default, which takes them as switching
# together and reads some adder paths up to 8 ps slower, so that those paths are left with that much in hand.
set_joint_inputs 0

# Inputs of one gate that carry the same signal are timed one by one, as in
# sign-off's timer. Timed as switching together, the default, they read
# release 1.1's worst setup path at SS 10.2 ps slower than sign-off did.
set_joint_inputs 0

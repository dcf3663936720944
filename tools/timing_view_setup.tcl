# Sign-off's timer takes the inputs of a gate that carry one signal one by one, so the
# models are timed so too. Taken as switching together, the default, they made the
# models ask up to 14 ps more hold at ports whose first gate has two inputs on one net.
set_joint_inputs 0

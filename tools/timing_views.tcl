# Timer setting of the hand-off sessions
#
# The router's timer can time gate inputs that carry one signal as switching
# together, which speeds up early edges, and its model writer applies that
# wherever one port reaches two inputs of a gate, even where the two edges
# are far apart (release 2.0, run r27: cfg_arvalid's hold 39 ps pessimistic in
# the parent). Sign-off's timer times each input on its own, so the views and
# the block side of their check do too.
set_joint_inputs 0

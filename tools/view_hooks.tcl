# Hooks of the place-and-route tool (laypnr 0.25.0) for the sessions that
# write the hand-off views alone; flow/views.tcl sources this file after
# the layout's hooks. It stays apart from those, so that a change here
# rewrites the views and not the layout.

# Inputs of a gate that carry one signal are timed one by one, as sign-off's
# timer does (set_joint_inputs 0). The tool's default times them as
# switching together, which made the slow timing view's hold arc of
# apb_psel 39 ps earlier than flat timing.
proc flow_time_inputs_apart {} {
  set_joint_inputs 0
}

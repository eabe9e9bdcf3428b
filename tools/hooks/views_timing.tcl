# ----------------------------------------------------------------------------
# views_timing.tcl : hand-off sessions timed as sign-off times them
# ----------------------------------------------------------------------------

# laypnr times the inputs of a gate that carry one signal as switching
# together, which added 11 ps to each AO332 cell on such a path. Sign-off
# times them one by one, and so must the sessions that write and read the
# hand-off views.
set_joint_inputs 0

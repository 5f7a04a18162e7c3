# laypnr's own timer settings for the timing checks of the final layout

# laypnr times the inputs of a gate that one net drives as switching
# together, and adds delay for it. The Liberty tables are characterised with
# one input switching, and sign-off's timer reads them that way.
proc time_inputs_one_at_a_time {} {
  set_joint_inputs 0
}

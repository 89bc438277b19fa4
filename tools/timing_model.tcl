# Timing model hook of laypnr, for the flat timing scripts

# Times each input of a gate on its own, as sign-off does. By default the
# timer also delays or hastens an arc where the gate's other inputs carry the
# same signal and switch with it.
proc time_gate_inputs_apart {} {
  set_joint_inputs 0
}

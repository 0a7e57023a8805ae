# Trial route options

# Bound the trial's detailed route in time, and have laypnr's router cure antennas with metal bridges alone,
# because its own cure may add cells and the trial adds none.
proc hook_trial_route_options {seconds} {
  return [list -droute_time_limit $seconds -bridge_antennas]
}

# Take a try back
# laypnr's trials restore the design and its wiring, so a route that moved another net can be tried again
# with other spares.
proc hook_trial_begin {} {
  begin_trial
}

proc hook_trial_keep {} {
  end_trial -keep
}

proc hook_trial_undo {} {
  end_trial -undo
}

# Router trials for the buffer trim

# Time gates whose pins share one signal arc by arc, as OpenSTA does
set_joint_inputs 0

# Open and close a trial
# Taking a trial back puts the cells, their wiring and parasitics back, and
# the timer then retimes the whole design, about 6 s on route 10.
proc open_trial {} {
  begin_trial
}

proc close_trial {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}

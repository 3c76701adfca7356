# Routed hold ECO in scan shift

# Time gates whose pins share one signal arc by arc, as OpenSTA does
set_joint_inputs 0

# Repair hold in scan shift
# Only hold can miss here: setup in scan_shift has over 170 ps in hand.
# The margin is the 5 ps aimed for on sign-off's reading. OpenSTA carries
# the slew of the held scan_mode input into the late scan clock at the
# clock switch's test muxes, and laypnr does not; the buffer beside the
# muxes keeps that slew small enough not to count.
repair_routed_timing -rounds 2 -hold_margin 5 \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
puts "eco: after the hold ECO, setup worst slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

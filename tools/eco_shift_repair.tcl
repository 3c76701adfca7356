# Routed hold ECO in scan shift

# Time gates whose pins share one signal arc by arc, as OpenSTA does
set_joint_inputs 0

# Repair hold in scan shift
# Only hold can miss here: setup in scan_shift has over 170 ps in hand.
# The aim is 5 ps on sign-off's reading. OpenSTA carries the slew of the
# held scan_mode input into the late scan clock at the clock switch's test
# muxes, and laypnr does not; the buffer beside the muxes keeps that slew
# small enough not to count. laypnr also reads the heavily loaded branches
# of the control tree faster at FF: on route 12 the first branch of
# ctl_clock (13 loads, 43 fF) took 26.75 ps against OpenSTA's 29.05 ps, and
# a scan path from the bridge's core-clock flops into its control-clock
# flops read 6.1 ps here and 3.3 ps at sign-off. Route 11 read a ctl_clk to
# clk_a path 4.3 ps apart. The margin is therefore 5 ps above the aim.
repair_routed_timing -rounds 2 -hold_margin 10 \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
puts "eco: after the hold ECO, setup worst slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

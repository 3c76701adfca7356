# Routed timing ECO

# Time gates whose pins share one signal arc by arc
# That is how OpenSTA reads them. laypnr's default, as switching together,
# read func_a setup at SS 0.9 ps and func_b setup at TT 8.4 ps short of
# sign-off on the same parasitics.
set_joint_inputs 0

# Close the last setup misses
# With every gain taken, a narrow miss also gets its late nets shortened
# and the clocks of its late registers moved. Sign-off's own extraction
# read the evt_tready paths of route 3 about 15 ps slower than the
# router's, so the ECO aims 20 ps above zero.
repair_routed_timing -rounds 4 -more_rounds -all_gains -setup_margin 20 -hold_margin 5 \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
puts "eco: after the ECO, setup worst slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

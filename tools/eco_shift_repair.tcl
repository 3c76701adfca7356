# Routed hold ECO in scan shift

# Repair hold in scan shift
# Only hold can miss here: setup in scan_shift has over 170 ps in hand.
# The same margin as the ECO in mode A is kept.
repair_routed_timing -rounds 2 -hold_margin 5 \
  -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
puts "eco: after the hold ECO, setup worst slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

# Routed timing repair

# Repair setup and hold on extracted wires
# The router's own step routes and extracts again after each round, and
# takes a round back where it loses.
repair_routed_timing -setup_margin 10 -hold_margin 5 -extract_args [list -ext_model_file $platform_dir/rcx_patterns.rules]
puts "route: after routed repair, setup worst slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"

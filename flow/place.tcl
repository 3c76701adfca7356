# Placement

source [file join [file dirname [info script]] settings.tcl]

# Read the power grid
read_views
read_db $layout_dir/3_pdn.odb
read_sdc $flow_sdc
set_layout_rules
set block [ord::get_db_block]

# Fix the clock switch beside its pins
source $flow_dir/clock_switch.tcl

# Place globally on timing
# Pack each slice into its own channel. At a density of 0.65 the slices spill
# into their neighbours' channels and the east band, and M6 over the SRAM
# columns overflows with the wires that cross back.
set density 0.75
puts "place: global placement at density $density"
global_placement -timing_driven -density $density
write_db $layout_dir/4_global.odb

# Stitch the chains by place
source $flow_dir/scan_stitch.tcl
write_db $layout_dir/5_stitched.odb

# Buffer every port
# Sign-off asks for a buffer between each port that switches and the logic.
buffer_ports -inputs -outputs

# Repair slew, load and fanout
estimate_parasitics -placement
puts "place: repairing the design"
repair_design
detailed_placement

# Repair setup on the placement
estimate_parasitics -placement
puts "place: repairing setup"
repair_timing -setup
detailed_placement
check_placement

# Save the placement
write_db $layout_dir/6_placed.odb
write_def $layout_dir/6_placed.def
write_verilog $layout_dir/6_placed.v

# Report area and timing
estimate_parasitics -placement
report_design_area > $report_dir/placed_area.rpt
report_design_area
puts "place: worst slack [format %.1f [sta::worst_slack -max]] ps, total [format %.1f [sta::total_negative_slack -max]] ps under the flow constraints"

# Estimate congestion from a global route
puts "place: global route for congestion"
global_route -allow_congestion -verbose -guide_file $layout_dir/6_placed.guide \
  -congestion_report_file $report_dir/placed_congestion.rpt
puts "place: done"

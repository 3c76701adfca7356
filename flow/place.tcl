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

# Buffer the inputs that buffer_ports leaves alone
# It skips an input that case analysis holds, and scan_mode then fed the
# scan-out gates and the switch's buffer from the port. Route 7 got its
# buffer from slew repair, which may no longer touch a port net. ctl_clk
# drives its one switch gate directly, as a clock pin.
set next_buffer 0
foreach inst [$block getInsts] {
  if {[regexp {^input(\d+)$} [$inst getName] -> number] && $number >= $next_buffer} {
    set next_buffer [expr {$number + 1}]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} {
    continue
  }
  set port [$bterm getName]
  set loads [$net getITerms]
  if {$port eq "ctl_clk" || [llength $loads] == 0} {
    continue
  }
  if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -net $port -buffer_cell BUFx4f_ASAP7_75t_R -buffer_name input$next_buffer
  puts "place: $port had [llength $loads] loads and no buffer, now input$next_buffer"
  incr next_buffer
}

# Keep the port buffers from repair
# Route 7's setup repair rebuffered n6_tvalid's port net and left two gates
# on the port itself, which sign-off's electrical check refused. The nets
# between the ports and their buffers are kept from every later repair.
set port_nets 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
    $net setDoNotTouch 1
    incr port_nets
  }
}
puts "place: $port_nets port nets kept from repair"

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

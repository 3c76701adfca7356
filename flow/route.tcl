# Routing

source [file join [file dirname [info script]] settings.tcl]

# Pin the thread count
set threads 8
set_thread_count $threads

# Read the slow and fast corners
define_corners ss ff
foreach lib $slow_libs {
  read_liberty -corner ss $lib
  read_liberty -corner ff [string map {_SS_ _FF_} $lib]
}

# Read the tree
puts "route: reading $layout_dir/7_cts.odb"
read_db $layout_dir/7_cts.odb
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5

# Read the constraints on estimated wires
# The port budgets count from the register that arrives at the mean, which
# is chosen when the constraints are read.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_layout_rules
set block [ord::get_db_block]

# Keep less in reserve on M2 to M5
# At a reserve of 25%, every edge that overflowed lay at an SRAM pin edge,
# in the gap between the SRAMs of a column or in the margin below the
# core, where no cell pins need the reserve, and was over by one track.
set_global_routing_layer_adjustment M2-M5 0.15

# Free capacity on M6 and M7
# Only M6 crosses the SRAM columns from west to east, and its gcells over
# the columns and along the south edge overflow at the common adjustment.
# M6 and M7 have the wider pitch, which detailed routing fills more easily.
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.15

# Route globally
# The router gives up early on a die that it finds too full, still gaining
# on every round, so it is allowed up to 100 rounds. On this die it ends
# after 26 in every run, once each edge left over capacity lies within its
# physical tracks and only eats into the reserve, and 200 rounds end the
# same way.
puts "route: global route"
set congestion_report $report_dir/route_congestion.rpt
file delete $congestion_report
global_route -guide_file $layout_dir/8_global.guide -congestion_report_file $congestion_report \
  -congestion_iterations 100 -allow_congestion -verbose

# Count the overflowing gcell edges and the tracks they lack
# The report's congestion is the overflow against the capacity that the layer
# adjustments leave. An entry can show usage at or under its capacity figure
# and still be a track over, so the count goes by congestion.
proc read_overflow {report} {
  set edges 0
  set worst 0
  if {![file exists $report]} {
    return [list 0 0]
  }
  set file [open $report]
  set text [read $file]
  close $file
  set entries [regexp -all -inline {capacity:\d+ usage:\d+ congestion:\d+} $text]
  if {[llength $entries] != [regexp -all {violation type:} $text]} {
    error "route: $report has entries without a congestion figure"
  }
  foreach entry $entries {
    regexp {congestion:(\d+)} $entry -> congestion
    if {$congestion > 0} {
      incr edges
      set worst [expr {max($worst, $congestion)}]
    }
  }
  return [list $edges $worst]
}

# Stop on any edge more than two tracks over
# Edges one or two tracks over stay at the SRAM columns' pin edges and at
# the strip above them whatever the placement, and their number moved from
# 17 to 57 between two placements that differed in one cell. Detailed
# routing has closed every such edge so far, and the run records list them.
lassign [read_overflow $congestion_report] overflow worst_overflow
if {$worst_overflow > 2} {
  error "route: $overflow gcell edges overflow, one by $worst_overflow tracks, listed in $congestion_report"
}
puts "route: global route has $overflow gcell edges over capacity, by at most $worst_overflow tracks"

# Repair timing on the global routes
# The routes are updated for the repairs at the end of the session.
estimate_parasitics -global_routing
puts "route: at global route, setup worst slack [format %.1f [sta::worst_slack -max]] ps, hold [format %.1f [sta::worst_slack -min]] ps"
global_route -start_incremental
repair_design
repair_timing -setup

# Repair setup with the test controls held low
set test_controls [get_ports {scan_mode scan_en}]
set_case_analysis 0 $test_controls
puts "route: in functional mode, setup worst slack [format %.1f [sta::worst_slack -max]] ps"
repair_timing -setup
unset_case_analysis $test_controls

# Repair hold off the SRAM pins first
set srams [get_cells -filter "ref_name == $sram_master" *]
set sram_nets {}
foreach pin [get_pins -of_objects $srams -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] ne "clk"} {
    lappend sram_nets [get_nets -of_objects $pin]
  }
}
set hold_margin 5
set_dont_touch $sram_nets
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch $sram_nets
repair_timing -hold -hold_margin $hold_margin
detailed_placement
file delete $congestion_report
global_route -end_incremental -congestion_report_file $congestion_report
lassign [read_overflow $congestion_report] overflow worst_overflow
if {$worst_overflow > 2} {
  error "route: $overflow gcell edges overflow after repair, one by $worst_overflow tracks, listed in $congestion_report"
}
puts "route: after repair, $overflow gcell edges over capacity, by at most $worst_overflow tracks"
estimate_parasitics -global_routing
puts "route: after repair, setup worst slack [format %.1f [sta::worst_slack -max]] ps, total [format %.1f [sta::total_negative_slack -max]] ps"
puts "route: after repair, hold worst slack [format %.1f [sta::worst_slack -min]] ps, total [format %.1f [sta::total_negative_slack -min]] ps"
write_db $layout_dir/8_global.odb

# Route in detail
puts "route: detailed route"
set drc_report $report_dir/route_drc.rpt
detailed_route -output_drc $drc_report -verbose 1

# Repair timing on the routed wires
# The repair step of the router's own is named by the make include.
if {[info exists ::env(ROUTED_REPAIR)]} {
  puts "route: repairing timing on the routed wires"
  source $::env(ROUTED_REPAIR)
}

# Count the violations left
file delete $drc_report
drt::check_drc -output_file $drc_report
if {![file exists $drc_report]} {
  error "route: no rule check report in $drc_report"
}
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "route: $violations violations after detailed routing"

# Save the routed design
write_db $layout_dir/9_routed.odb
write_def $layout_dir/9_routed.def
puts "route: done"

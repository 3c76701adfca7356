# Pin placement

source [file join [file dirname [info script]] settings.tcl]

# Read the floorplan
read_views
read_db $layout_dir/1_floorplan.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# List the ports of a pattern in bit order
proc ports_in_order {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return [lsort -dictionary $names]
}

# Place ports one pitch apart along an edge
proc place_row {names layer edge start step} {
  set position $start
  foreach name $names {
    switch $edge {
      west  { set location [list 0 $position] }
      east  { set location [list $::die_width $position] }
      north { set location [list $position $::die_height] }
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
    set position [expr {$position + $step}]
  }
  return $position
}

# Fit a group into a span on whole tracks
proc group_step {count span track} {
  set tracks [expr {int(floor(0.9 * $span / $count / $track))}]
  return [expr {max(1, $tracks) * $track}]
}

# Take the pin tracks from the database, M4 on the sides and M5 on top
set tech [[ord::get_db] getTech]
set side_layer M4
set tracks [[$block findTrackGrid [$tech findLayer $side_layer]] getGridY]
set side_offset [expr {[lindex $tracks 0] / double($dbu)}]
set side_track [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]
set top_layer M5
set tracks [[$block findTrackGrid [$tech findLayer $top_layer]] getGridX]
set top_offset [expr {[lindex $tracks 0] / double($dbu)}]
set top_track [expr {([lindex $tracks 1] - [lindex $tracks 0]) / double($dbu)}]

# Place each tap on its half of the west edge
foreach tap {n3 n6} half_top [list $die_height [expr {$die_height / 2}]] {
  set names [concat [ports_in_order ${tap}_tvalid] [ports_in_order ${tap}_tlast] \
    [ports_in_order ${tap}_tready] [ports_in_order ${tap}_tdata*]]
  set half [expr {$die_height / 2}]
  set step [group_step [llength $names] $half $side_track]
  set span [expr {$step * ([llength $names] - 1)}]
  set start [expr {$half_top - ($half - $span) / 2}]
  set start [expr {$side_offset + $side_track * floor(($start - $side_offset) / $side_track)}]
  place_row $names $side_layer west $start -$step
  puts [format "pins: %d %s ports on the west edge from y %.2f, %.3f um apart" \
    [llength $names] $tap $start $step]
}

# Place the event port on the east edge
set names [concat [ports_in_order evt_tvalid] [ports_in_order evt_tlast] \
  [ports_in_order evt_tready] [ports_in_order evt_tdata*]]
set step [group_step [llength $names] $die_height $side_track]
set span [expr {$step * ([llength $names] - 1)}]
set start [expr {$die_height - ($die_height - $span) / 2}]
set start [expr {$side_offset + $side_track * floor(($start - $side_offset) / $side_track)}]
place_row $names $side_layer east $start -$step
puts [format "pins: %d event ports on the east edge from y %.2f, %.3f um apart" \
  [llength $names] $start $step]

# Centre the clocks and resets on the north edge
set middle [expr {$top_offset + $top_track * round(($die_width / 2 - $top_offset) / $top_track)}]
set clock_step [expr {40 * $top_track}]
set names {core_rst_n ctl_clk clk_a clk_b scan_clk ctl_rst_n}
set clock_start [expr {$middle - 2.5 * $clock_step}]
set clock_end [place_row $names $top_layer north $clock_start $clock_step]
puts [format "pins: clocks and resets about x %.2f" $middle]

# Place the register port west of the clocks, outputs west of the inputs
# The bridge and the registers sit in the strip's west half. With the
# outputs east of the clocks, their 41 nets ran along the strip over the
# middle SRAM columns, where global routing was short of tracks, and the
# placement's setup was 42 ps worse.
set axil_step [expr {8 * $top_track}]
set inputs {}
foreach port [ports_in_order axil_*] {
  if {[get_property [get_ports $port] direction] eq "input"} {
    lappend inputs $port
  }
}
set outputs [ports_in_order axil_*]
foreach port $inputs {
  set outputs [lsearch -all -inline -not -exact $outputs $port]
}
set start [expr {$clock_start - $clock_step - $axil_step * [llength $inputs]}]
place_row $inputs $top_layer north $start $axil_step
set start [expr {$start - $axil_step * [llength $outputs]}]
place_row $outputs $top_layer north $start $axil_step
puts "pins: [llength $outputs] register port outputs and [llength $inputs] inputs west of the clocks"

# Put scan in to the west and scan out to the east
set scan_step [expr {20 * $top_track}]
set names [concat scan_mode scan_en [ports_in_order scan_in*]]
place_row $names $top_layer north [expr {$top_offset + $top_track * round(0.1 * $die_width / $top_track)}] $scan_step
set names [ports_in_order scan_out*]
set start [expr {$top_offset + $top_track * round((0.9 * $die_width - $scan_step * [llength $names]) / $top_track)}]
place_row $names $top_layer north $start $scan_step
puts "pins: scan ports at both ends of the north edge"

# Check that every port is placed
set unplaced 0
foreach bterm [$block getBTerms] {
  set status NONE
  foreach bpin [$bterm getBPins] {
    set status [$bpin getPlacementStatus]
  }
  if {$status ni {PLACED FIRM LOCKED FIXED COVER}} {
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "pins: $unplaced ports are not placed"
}

# Save the pins
write_db $layout_dir/2_pins.odb
puts "pins: done, [llength [$block getBTerms]] ports placed"

# Floorplan

source [file join [file dirname [info script]] settings.tcl]

# Read the netlist
puts "floorplan: reading $netlist"
read_views
read_verilog $netlist
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the synthesized cell area
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master getName] eq $sram_master} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "floorplan: %d SRAMs of %.0f um2, standard cells %.0f um2" \
  [llength $srams] $sram_area $cell_area]

# Fit whole rows and sites into the fixed die
foreach lib [[ord::get_db] getLibs] {
  set site_db [$lib findSite $site]
  if {$site_db ne "NULL"} {
    break
  }
}
set site_width [expr {[$site_db getWidth] / double($dbu)}]
set row_height [expr {[$site_db getHeight] / double($dbu)}]
set rows [expr {int(floor(($die_height - 2 * $core_margin) / $row_height + 1e-6))}]
set sites [expr {int(floor(($die_width - 2 * $core_margin) / $site_width + 1e-6))}]
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]

# Keep the strip above the SRAM columns a full channel
set sram_master_db [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram_master_db getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master_db getHeight] / double($dbu)}]
set min_channel 14.0
set least_height [expr {$sram_lift + 2 * $sram_height + $sram_gap + $sram_halo + $min_channel}]
if {$core_height < $least_height} {
  error [format "floorplan: core height %.2f um leaves no strip above the SRAM columns" $core_height]
}
puts [format "floorplan: core %.2f x %.2f um (%d rows of %d sites), utilization %.1f%%" \
  $core_width $core_height $rows $sites \
  [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height)}]]

# Make the rows
initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl
set_layout_rules
set die [$block getDieArea]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
puts [format "floorplan: die %.2f x %.2f um, aspect %.3f" \
  [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] \
  [expr {double([$die dx]) / [$die dy]}]]

# Plan the bands across the core
set slices [expr {[llength $srams] / 4}]
set channel 22.0
set slice_pitch [expr {2 * $sram_width + $channel}]
set sram_span [expr {$slices * $slice_pitch}]
set side_space [expr {$core_width - $sram_span}]

# Share the side space as 46 to 26, parsers and hashes west, composer east
set west_band [expr {$site_width * round($side_space * 46.0 / 72.0 / $site_width)}]
set east_band [expr {$side_space - $west_band}]
set strip [expr {$core_height - $sram_lift - 2 * $sram_height - $sram_gap}]
puts [format "floorplan: west band %.2f um, %d slices of %.2f um, east band %.2f um, strip %.2f um" \
  $west_band $slices $slice_pitch $east_band $strip]
foreach {name width} [list "west band" $west_band "east band" $east_band] {
  if {$width - $sram_halo < $min_channel} {
    error "floorplan: $name of [format %.2f $width] um leaves rows under $min_channel um"
  }
}

# Face each slice's two columns across its channel
# The columns stand a lift above the south edge, so that the wires passing
# under them have a channel of their own beneath the halo.
# The upper SRAM of a column stands a gap above the lower one. Abutted, the
# router broke M4 spacing between their end pins, and the gap adds
# horizontal tracks across the columns.
foreach inst $srams {
  set name [$inst getName]
  if {![regexp {slice\D*(\d+).*u_way(\d+)} $name -> slice way]} {
    error "floorplan: $name names no slice and way"
  }
  set slice_x [expr {$core_x + $west_band + $slice * $slice_pitch}]
  set y [expr {$core_y + $sram_lift + ($way % 2) * ($sram_height + $sram_gap)}]
  if {$way < 2} {
    set x $slice_x
    set orient MY
  } else {
    set x [expr {$slice_x + $sram_width + $channel}]
    set orient R0
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  puts [format "floorplan: slice %d way %d at (%.2f, %.2f) %s" $slice $way $x $y $orient]
}

# Keep the channels clear of the SRAM halos
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_halo -halo_width_y $sram_halo

# Swap in the scan flops
source $flow_dir/scan_swap.tcl

# Read the constraints on the swapped netlist
# Exceptions bind to the flops as they stand when read, and the swap makes new ones.
read_sdc $flow_sdc

# Save the floorplan
write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
report_design_area
puts "floorplan: done"

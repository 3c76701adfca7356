# Clock tree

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

# Read the placement
puts "cts: reading $layout_dir/6_placed.odb"
read_db $layout_dir/6_placed.odb
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_layout_rules
set block [ord::get_db_block]

# Estimate clock wires on M5
set_wire_rc -clock -layer M5

# Find the switch outputs
set core_root [get_pins u_clock_mux.u_core_out/Y]
set control_root [get_pins u_clock_mux.u_ctl_out/Y]
set core_net [get_full_name [get_nets -of_objects $core_root]]
set control_net [get_full_name [get_nets -of_objects $control_root]]
puts "cts: core clock $core_net, control clock $control_net"

# Find the SRAMs
set srams [get_cells -filter "ref_name == $sram_master" *]
puts "cts: [llength $srams] SRAMs"

# Take the SRAM clock pins off the core clock
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# ahead of the registers, which costs hold buffers at every SRAM input.
foreach sram $srams {
  set pin [get_pins -of_objects $sram -filter "lib_pin_name == clk"]
  disconnect_pin $core_net $pin
}

# Choose SLVT clock cells
set clock_cells {}
foreach pattern {BUFx4_* BUFx6f_* BUFx8_* BUFx12f_* BUFx16f_* INVx4_* INVx6_* INVx8_* INVx11_* INVx13_*} {
  lappend clock_cells [string map {* ASAP7_75t_SL} $pattern]
}
set root_cell BUFx24_ASAP7_75t_SL

# Keep the clock pin slew in hand
set clock_slew 55
set_max_transition -clock_path $clock_slew [all_clocks]

# Bound the skew
# The limit is 60 ps. Routing and the SRAMs, which join after the tree is
# built, take some of it.
set max_skew 40
set tree_options {}
if {[info exists ::env(TREE_SKEW_OPTION)]} {
  set tree_options [list $::env(TREE_SKEW_OPTION) $max_skew]
}

# Cluster the leaves within a slice channel
set cluster_size 24
set cluster_diameter 22

# Build the core and control trees
puts "cts: building the trees, skew bound $max_skew ps"
clock_tree_synthesis -clk_nets [list $core_net $control_net] \
  -root_buf $root_cell -buf_list $clock_cells \
  -sink_clustering_size $cluster_size -sink_clustering_max_diameter $cluster_diameter \
  -apply_ndr none {*}$tree_options
report_cts -out_file $report_dir/cts.rpt

# Fix the core tree's root buffer in the switch group
# It goes in the gap that the switch leaves between the two sides' flops,
# four rows under the clock pins, so that the switch output's wire and load
# are the same on every run.
set dbu [$block getDbUnitsPerMicron]
set root_terms [[$block findNet $core_net] getITerms]
set root_inst ""
foreach iterm $root_terms {
  if {[$iterm isInputSignal]} {
    set root_inst [$iterm getInst]
  }
}
if {[llength $root_terms] != 2 || $root_inst eq "" || ![string match BUFx24* [[$root_inst getMaster] getName]]} {
  error "cts: the switch output drives more than the root buffer"
}
set gate_a [$block findInst u_clock_mux.u_gate_a]
set root_row_y [expr {[[$gate_a getBBox] yMin] - 2 * [[$gate_a getMaster] getHeight]}]
lassign [[$block findBTerm clk_a] getFirstPinLocation] found clk_a_x clk_a_y
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set root_x [expr {$site_width * round(($clk_a_x + 0.162 * $dbu) / double($site_width))}]
foreach row [$block getRows] {
  if {[lindex [$row getOrigin] 1] == $root_row_y} {
    $root_inst setOrient [$row getOrient]
  }
}
$root_inst setLocation $root_x $root_row_y
$root_inst setPlacementStatus FIRM
puts [format "cts: root buffer %s fixed at (%.3f, %.3f) um" [$root_inst getName] \
  [expr {$root_x / double($dbu)}] [expr {$root_row_y / double($dbu)}]]

# Collect the register tree's leaf nets
set leaf_nets {}
set frontier [list [$block findNet $core_net]]
while {[llength $frontier]} {
  set net [lindex $frontier 0]
  set frontier [lrange $frontier 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] && ![$iterm isClocked]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      dict set leaf_nets [$net getName] [$net getITerms]
    } elseif {[$master getType] eq "CORE" && [regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      set output [$inst getFirstOutput]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend frontier [$output getNet]
      }
    }
  }
}
puts "cts: [dict size $leaf_nets] leaf nets on the register tree"

# Hang each SRAM beside the nearest leaf
# Each SRAM gets a buffer on that leaf's input, next to its clock pin, so
# that it is clocked with the registers. On the leaf itself its 25 fF pin
# came about 40 ps late, which the read path paid for. The buffer is a
# BUFx12f, whatever the leaf's own: on route 7 a copy of a BUFx4 leaf took
# 56 ps with a 74 ps slew at SS and made its SRAM the tree's latest sink,
# 383 ps from clk_a against the 380 ps limit.
set sram_clock_cell BUFx12f_ASAP7_75t_SL
foreach sram $srams {
  set pin [get_pins -of_objects $sram -filter "lib_pin_name == clk"]
  set iterm [[$block findInst [get_full_name $sram]] findITerm clk]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  dict for {name iterms} $leaf_nets {
    set driver [[$block findNet $name] getFirstOutput]
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    lassign [$driver getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set leaf_buffer [[[$block findNet $best] getFirstOutput] getInst]
  set parent_net [[[$leaf_buffer findITerm A] getNet] getName]
  connect_pin $parent_net $pin
  set location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]]
  insert_buffer -load_pins [list [get_full_name $pin]] -buffer_cell $sram_clock_cell \
    -location $location -buffer_name sram_clock
  dict unset leaf_nets $best
  puts [format "cts: %s clock beside %s, %.1f um from it" [get_full_name $sram] [$leaf_buffer getName] \
    [expr {$best_distance / double($dbu)}]]
}

# Time with the tree
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_clock_latency -digits 1

# Delay the control tree to the core tree
# The control tree has a hundredth of the core's sinks and runs about
# 200 ps early without this. It is matched to the core tree as scan_clk
# reaches it, because in scan shift the chains run through both trees and
# every port is timed on scan_clk. In mode A clk_a passes three more gates
# of the switch, and the bridge's paths between the trees have the slack.
set delay_cell BUFx4_ASAP7_75t_SL
set core_mean [mean_clock_arrival clk_a ss]
set shift_mean [mean_clock_arrival scan_clk ss]
set control_mean [mean_clock_arrival ctl_clk ss]
set delay_count 0
while {$shift_mean - $control_mean > 10 && $delay_count < 24} {
  insert_buffer -net $control_net -buffer_cell $delay_cell -buffer_name control_delay
  incr delay_count
  estimate_parasitics -placement
  set control_mean [mean_clock_arrival ctl_clk ss]
}
puts [format "cts: %d delay cells on the control tree, mean arrival %.1f ps against the core's %.1f ps in shift and %.1f ps on clk_a" \
  $delay_count $control_mean $shift_mean $core_mean]

# Find the registers that miss on tap inputs
# Tap inputs come 300 ps into the period. Sign-off keeps port registers
# within 30 ps of the mean arrival, so those that miss on an input may take
# their clock up to about 25 ps past it, where their own outputs have slack.
set late_groups {}
foreach path_end [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 1000 \
    -endpoint_path_count 1 -slack_max -10] {
  set cell [[$path_end pin] instance]
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  if {[llength $clock_pin] == 1} {
    dict set late_groups [get_full_name [get_nets -of_objects $clock_pin]] [get_full_name $clock_pin] $cell
  }
}

# Delay their clock pins leaf by leaf
# A delayed register is the latest sink of the tree, so none may pass the
# insertion delay limit less what routing adds: on route 7 a register
# delayed to 373 ps here read 383 ps routed, over the 380 ps limit. One
# delay cell adds up to 20 ps at SS.
set late_cell BUFx2_ASAP7_75t_SL
set late_step 20.0
set output_margin 15
set latency_cap [expr {$clock_latency_limit - 15.0}]
foreach {leaf members} $late_groups {
  set pins [dict keys $members]
  set added 0
  while 1 {
    with_output_to_variable text {report_arrival -scene ss -digits 3 [lindex $pins 0]}
    regexp {\(clk_a \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    set latency [expr {($early + $late) / 2}]
    set output_slack 1e9
    foreach cell [dict values $members] {
      set slack [get_property [get_pins -of_objects $cell -filter "direction == output"] slack_max]
      set output_slack [expr {min($output_slack, $slack)}]
    }
    if {$latency > $core_mean + 5 || $output_slack < $output_margin || $added == 3} {
      break
    }
    if {$latency + $late_step > $latency_cap} {
      break
    }
    insert_buffer -load_pins $pins -buffer_cell $late_cell -buffer_name port_delay
    incr added
    estimate_parasitics -placement
  }
  puts [format "cts: %d port registers on %s, %d delay cells, latency %+.1f ps from the mean, output slack %.1f ps" \
    [llength $pins] $leaf $added [expr {$latency - $core_mean}] $output_slack]
}

# Repair slew and load
puts "cts: repairing the design"
repair_design
detailed_placement

# Repair setup at SS
estimate_parasitics -placement
puts "cts: repairing setup, worst slack [format %.1f [sta::worst_slack -max]] ps"
repair_timing -setup
detailed_placement

# Repair setup with the test controls held low
# Sign-off's functional modes hold scan_en low, and with it held the
# timer finds the slices' paths up to about 50 ps slower than with it free.
set test_controls [get_ports {scan_mode scan_en}]
set_case_analysis 0 $test_controls
estimate_parasitics -placement
puts "cts: repairing setup in functional mode, worst slack [format %.1f [sta::worst_slack -max]] ps"
repair_timing -setup
unset_case_analysis $test_controls
detailed_placement

# Find the nets at the loop's ends
set loop_nets {}
foreach sram $srams {
  foreach pin [get_pins -of_objects $sram -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "clk"} {
      lappend loop_nets [get_nets -of_objects $pin]
    }
  }
}
foreach pin [get_pins -of_objects [get_cells *u_slice.read_entry*] -filter "direction == output"] {
  lappend loop_nets [get_nets -of_objects $pin]
}
set loop_nets [lsort -unique $loop_nets]
puts "cts: [llength $loop_nets] loop nets kept from hold repair"

# Repair hold ahead of the final write mux
# With the nets at the SRAM pins held, the delay goes onto the short paths
# that join the write mux, not after it.
set hold_margin 5
estimate_parasitics -placement
puts "cts: repairing hold at SS and FF, worst slack [format %.1f [sta::worst_slack -min]] ps"
set_dont_touch $loop_nets
repair_timing -hold -hold_margin $hold_margin
unset_dont_touch $loop_nets
detailed_placement

# Repair the hold that is left at the SRAM pins
estimate_parasitics -placement
puts "cts: hold at the loop's ends, worst slack [format %.1f [sta::worst_slack -min]] ps"
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# Give the clock nets double spacing
create_ndr -name clock_spacing -spacing {M4:M7 *2}
assign_ndr -ndr clock_spacing -all_clocks

# Save the tree
write_db $layout_dir/7_cts.odb
write_def $layout_dir/7_cts.def
write_sdc $layout_dir/7_cts.sdc

# Report timing and the tree
estimate_parasitics -placement
report_clock_skew -digits 1 > $report_dir/cts_skew.rpt
report_clock_latency -digits 1 >> $report_dir/cts_skew.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $report_dir/cts_timing.rpt
report_checks -path_delay min -fields {slew cap fanout} -digits 1 >> $report_dir/cts_timing.rpt
report_design_area
puts "cts: setup worst slack [format %.1f [sta::worst_slack -max]] ps, total [format %.1f [sta::total_negative_slack -max]] ps"
puts "cts: hold worst slack [format %.1f [sta::worst_slack -min]] ps, total [format %.1f [sta::total_negative_slack -min]] ps"
puts "cts: done"

# Clock switch group

# Buffer the clock pins
# buffer_ports leaves clock inputs alone. ctl_clk drives a single gate of
# the switch, while the other three fan out to its gates and synchronizers.
# The core clocks' buffers are the RVT BUFx6f; see the sizes below.
foreach {port cell} {clk_a BUFx6f_ASAP7_75t_R clk_b BUFx6f_ASAP7_75t_R scan_clk BUFx6f_ASAP7_75t_SL} {
  insert_buffer -net $port -buffer_cell $cell -buffer_name ${port}_buffer -net_name ${port}_buffered
}

# Buffer the mode input of the switch's test muxes
# scan_mode is held by case analysis in every mode, yet the timer still
# carries its slew through the test muxes into the late clock. Over the long
# net from the pin that slew reached 23 ps and made the scan clock 6 ps later
# for hold than for setup at FF. A buffer beside the gates keeps it sharp.
insert_buffer -load_pins [list [get_pins u_clock_mux.u_core_scan/B] [get_pins u_clock_mux.u_ctl_scan/B] \
  [get_pins u_clock_mux.u_scan_mode_inv/A]] -buffer_cell BUFx4f_ASAP7_75t_SL \
  -buffer_name scan_mode_switch_buffer -net_name scan_mode_switch

# Size the switch for equal rise and fall
# The shorter phase at the switch output must be at least 370 ps of the
# 370.37 ps half period, so rise and fall through the switch may differ by
# 0.37 ps at most, at SS, TT and FF. The Liberty tables err by more than
# that on these stages, so the sizes come from the transistor-level
# simulation of the routed path (make switch-sim), stage by stage. On route
# 6 the SLVT pin buffers' falls were 1.2 ps later than their rises at SS and
# 0.6 ps at FF, and the path in all stretched the high phase by 1.43, 0.65
# and 0.05 ps at SS, TT and FF. The RVT buffers' split falls from SS to FF
# in step with the rest of the path, and the larger LVT gate on clk_a lifts
# its FF figure: with both on the same wires the simulation read +0.04,
# +0.18 and +0.11 ps on clk_a and +0.04, +0.07 and -0.07 ps on clk_b.
# The join stays the NOR2x1p5 of route 6.
replace_cell [get_cells u_clock_mux.u_combine] [get_lib_cells */NOR2x1p5_ASAP7_75t_SL]
replace_cell [get_cells u_clock_mux.u_gate_a] [get_lib_cells */ICGx4DC_ASAP7_75t_L]

# Find the clock pins on the north edge
proc pin_x {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  lassign [$bterm getFirstPinLocation] found x y
  return [expr {double($x) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
set a_x [pin_x clk_a]
set b_x [pin_x clk_b]
set scan_x [pin_x scan_clk]
set ctl_x [pin_x ctl_clk]

# Lay the switch out under its pins, row by row from the top
# Each cell sits at a fixed offset from its clock pin, so that the wires and
# loads between the stages are the same on every run and the pulse at the
# switch output no longer moves with the placement. The entries give the
# cell, the row counted down from the top row, and its left edge.
set switch_layout [list \
  ctl_clk_function  u_clock_mux.u_ctl_function                     0 [expr {$ctl_x - 0.162}] \
  ctl_clk_out       u_clock_mux.u_ctl_out                          0 [expr {$ctl_x + 0.270}] \
  clk_a_buffer      {clk_a_buffer*}                                0 [expr {$a_x - 0.270}] \
  clk_b_buffer      {clk_b_buffer*}                                0 [expr {$b_x - 0.270}] \
  scan_clk_buffer   {scan_clk_buffer*}                             0 [expr {$scan_x - 0.270}] \
  ctl_scan          u_clock_mux.u_ctl_scan                         1 [expr {$ctl_x - 0.162}] \
  gate_a            u_clock_mux.u_gate_a                           2 [expr {$a_x - 2.106}] \
  combine           u_clock_mux.u_combine                          1 [expr {$a_x + 0.756}] \
  gate_b            u_clock_mux.u_gate_b                           1 [expr {$b_x - 0.513}] \
  core_scan         u_clock_mux.u_core_scan                        1 [expr {$scan_x - 0.162}] \
  combine_inv       u_clock_mux.u_combine_inv                      2 [expr {$a_x + 0.540}] \
  core_function     u_clock_mux.u_core_function                    2 [expr {$a_x + 0.756}] \
  core_out          u_clock_mux.u_core_out                         2 [expr {$a_x + 1.134}] \
  scan_mode_inv     u_clock_mux.u_scan_mode_inv                    2 [expr {$b_x + 0.756}] \
  scan_mode_buffer  {scan_mode_switch_buffer*}                     2 [expr {$b_x + 0.162}] \
  enable_a          {u_clock_mux.enable_a*}                         3 [expr {$a_x - 1.080}] \
  select_a_2        {u_clock_mux.u_select_sync_a.sync_stage2*}      3 [expr {$a_x - 2.160}] \
  enable_seen_a_2   {u_clock_mux.u_enable_sync_a.sync_stage2*}      3 [expr {$a_x - 3.240}] \
  select_a_1        {u_clock_mux.u_select_sync_a.sync_stage1*}      4 [expr {$a_x - 1.080}] \
  enable_seen_a_1   {u_clock_mux.u_enable_sync_a.sync_stage1*}      4 [expr {$a_x - 2.160}] \
  enable_b          {u_clock_mux.enable_b*}                         3 [expr {$b_x}] \
  select_b_2        {u_clock_mux.u_select_sync_b.sync_stage2*}      3 [expr {$b_x + 1.080}] \
  enable_seen_b_2   {u_clock_mux.u_enable_sync_b.sync_stage2*}      3 [expr {$b_x + 2.160}] \
  select_b_1        {u_clock_mux.u_select_sync_b.sync_stage1*}      4 [expr {$b_x}] \
  enable_seen_b_1   {u_clock_mux.u_enable_sync_b.sync_stage1*}      4 [expr {$b_x + 1.080}]]

# Find the top rows
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set top_rows [lsort -command {apply {{first second} {
  expr {[lindex [$second getOrigin] 1] - [lindex [$first getOrigin] 1]}}}} [$block getRows]]
set row_tops {}
foreach row $top_rows {
  set y [lindex [$row getOrigin] 1]
  if {[dict exists $row_tops $y]} {
    continue
  }
  dict set row_tops $y [$row getOrient]
}
set row_ys [dict keys $row_tops]
set site_step [[[lindex [$block getRows] 0] getSite] getWidth]

# Place and fix each cell of the group
set placed {}
foreach {label pattern row left} $switch_layout {
  set matches {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend matches $inst
    }
  }
  if {[llength $matches] != 1} {
    error "clock switch: $label matches [llength $matches] cells"
  }
  set inst [lindex $matches 0]
  set y [lindex $row_ys $row]
  set x [expr {$site_step * round($left * $dbu / $site_step)}]
  $inst setOrient [dict get $row_tops $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend placed $inst
}

# Keep repair from resizing the core clock's path
# A larger cell would overlap its fixed neighbours, and the sizes are chosen
# for the balance of rise and fall through the switch. The control clock's
# gates stay free, since the tree delays that clock at their output.
foreach inst $placed {
  if {![string match u_clock_mux.u_ctl_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Refuse a group that overlaps itself or a tap
foreach other [$block getInsts] {
  if {![$other isPlaced]} {
    continue
  }
  set other_box [$other getBBox]
  foreach inst $placed {
    set box [$inst getBBox]
    if {$other ne $inst && [$other_box xMin] < [$box xMax] && [$other_box xMax] > [$box xMin] &&
        [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin]} {
      error "clock switch: [$inst getName] overlaps [$other getName]"
    }
  }
}
puts [format "clock switch: %d cells fixed under the clock pins from x %.2f to %.2f um" \
  [llength $placed] [expr {$ctl_x - 0.162}] [expr {$scan_x + 0.270}]]

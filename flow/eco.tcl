# Timing ECO on the routed design

source [file join [file dirname [info script]] settings.tcl]

# Pin the thread count
set threads 8
set_thread_count $threads

# Read the three corners
# Hold in scan_shift is closest at TT on sign-off's reading.
set corners {ss tt ff}
define_corners {*}$corners
foreach lib $slow_libs {
  foreach corner $corners {
    read_liberty -corner $corner [string map [list _SS_ _[string toupper $corner]_] $lib]
  }
}

# Name the pass
# The first pass repairs mode A from the routed design and saves its
# database; the second repairs hold in scan shift, fills and writes the
# final views.
set mode $::env(ECO_MODE)
set input $layout_dir/$::env(ECO_INPUT).odb
set output $::env(ECO_OUTPUT)

# Read the routed design
puts "eco: reading $input"
read_db $input
set block [ord::get_db_block]
source $platform_dir/setRC.tcl

# Extract before the constraints are read
# The port budgets count from the register that arrives at the mean, which
# is chosen when the constraints are read, so the wires must be known then.
# The extraction reaches the timer only through a SPEF, so it is written and
# read back here. Without that the register was chosen on bare pins, and the
# scan shift pass read hold 3.3 ps kinder at FF than the routed timing.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set eco_spef $layout_dir/$::env(ECO_INPUT).spef
write_spef $eco_spef
read_spef $eco_spef

# Time it as one of sign-off's modes
# Setup misses only in func_a after routing. Its case analysis holds
# scan_en low, under which the slices' paths are slower than under the
# flow's constraints, which leave scan_en free. In scan_shift the ports
# count from the mean arrival of scan_clk, which the flow's constraints
# don't time, and route 5 missed hold there by 0.5 ps at TT.
set ::clock_tree_built 1
puts "eco: timing $mode"
read_sdc $constraint_dir/$mode.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_layout_rules

# Put back the port buffers that repair took out
# Sign-off wants a buffer between each switching port and the logic. On
# route 7 placement's setup repair had rebuffered n6_tvalid's port net and
# left an AND3 and a NAND2 on the port itself. The first pass gives each
# input (ctl_clk, a clock pin with one switch gate, aside) whose net has
# anything but one buffer a buffer of its own, routes it, and keeps every
# port net from the repair that follows. Keeping the port nets from repair
# from placement on cost route 8 about 20 ps on that port's path, which no
# later repair could recover.
if {$mode eq "func_a"} {
  set next_buffer 0
  foreach inst [$block getInsts] {
    if {[regexp {^input(\d+)$} [$inst getName] -> number] && $number >= $next_buffer} {
      set next_buffer [expr {$number + 1}]
    }
  }
  set restored {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getIoType] ne "INPUT"} {
      continue
    }
    set loads [$net getITerms]
    if {[$bterm getName] eq "ctl_clk" || [llength $loads] == 0} {
      continue
    }
    if {[llength $loads] == 1 && [regexp {^BUF} [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      continue
    }
    lappend restored [$bterm getName]
  }
  if {[llength $restored] > 0} {
    global_route -start_incremental
    foreach port $restored {
      set net [$block findNet $port]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      insert_buffer -net $port -buffer_cell BUFx6f_ASAP7_75t_SL -buffer_name input$next_buffer
      puts "eco: $port had no port buffer, now input$next_buffer"
      incr next_buffer
    }
    detailed_placement
    global_route -end_incremental
    detailed_route
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $eco_spef
    read_spef $eco_spef
    puts [format "eco: %d port buffers put back, setup worst slack %.1f ps, hold %.1f ps" \
      [llength $restored] [sta::worst_slack -max] [sta::worst_slack -min]]
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }
}

# Repair the last misses on extracted wires
# The router's own round is named by the make include. It sizes and
# buffers on the worst paths, moves the clocks of late registers and
# routes only the nets it touched.
if {[info exists ::env(ECO_REPAIR)]} {
  puts "eco: repairing the last misses"
  source $::env(ECO_REPAIR)
}

# Save the first pass, or check, fill and write the final views
if {$output ne "final"} {
  write_db $layout_dir/$output.odb
  puts "eco: wrote $layout_dir/$output.odb"
  puts "eco: done"
} else {
  # Count the violations left
  set drc_report $report_dir/eco_drc.rpt
  file delete $drc_report
  drt::check_drc -output_file $drc_report
  if {![file exists $drc_report]} {
    error "eco: no rule check report in $drc_report"
  }
  set file [open $drc_report]
  set violations [regexp -all -line {^\s*violation type} [read $file]]
  close $file
  puts "eco: $violations violations after the ECO"

  # Fill the rows
  set filler_cells {FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL}
  filler_placement $filler_cells
  global_connect
  check_placement

  # Save the final design
  write_db $layout_dir/final.odb
  write_def $layout_dir/final.def
  write_verilog -remove_cells $filler_cells $layout_dir/final.v
  write_sdc $layout_dir/final.sdc
  puts "eco: done"
}

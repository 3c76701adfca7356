# Buffer trim after the ECO

source [file join [file dirname [info script]] settings.tcl]

# Pin the thread count
set threads 8
set_thread_count $threads
set start [clock seconds]

# Read the three corners of every mode
# Each scene names its own corner's libraries. The cells link to the slow
# ones, which are read first.
set corners {ss tt ff}
set modes {func_a func_b scan_shift}
foreach corner $corners {
  set corner_libs($corner) {}
  foreach lib $slow_libs {
    set file [string map [list _SS_ _[string toupper $corner]_] $lib]
    read_liberty $file
    lappend corner_libs($corner) $file
  }
}

# Read the repaired design
set input $layout_dir/$::env(TRIM_INPUT).odb
set output $::env(TRIM_OUTPUT)
puts "trim: reading $input"
read_db $input
set block [ord::get_db_block]
source $platform_dir/setRC.tcl

# Extract before the constraints are read
# The port budgets are chosen when the constraints are read, as in the ECO.
# The scenes time only parasitics that they name, so the SPEF is read back
# under a name.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set trim_spef $layout_dir/$::env(TRIM_INPUT).spef
write_spef $trim_spef
read_spef -name extracted $trim_spef

# Time every mode at every corner
# Each scene read the same worst setup and hold slack, to 0.001 ps, as a
# session of its mode alone on 10_eco.odb of route 10.
set ::clock_tree_built 1
set scenes {}
foreach mode $modes {
  set_mode $mode
  foreach corner $corners {
    define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner) -spef extracted
    lappend scenes ${mode}_$corner
  }
  read_sdc -mode $mode $constraint_dir/$mode.sdc
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_dont_use $dont_use_cells
set_layout_rules

# Load the router's trial commands
# The hook also sets the timer's reading of gates, so it comes before any
# slack is read.
if {![info exists ::env(TRIM_TRIALS)]} {
  error "trim: TRIM_TRIALS must name the hook that opens and closes trials"
}
source $::env(TRIM_TRIALS)

# Read the worst slack and the limit violations of every scene
proc scene_slacks {} {
  set slacks {}
  foreach scene $::scenes {
    set setup [worst_slack -max -scene $scene]
    set hold [worst_slack -min -scene $scene]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
      error "trim: no slack read in $scene ($setup, $hold)"
    }
    dict set slacks $scene [list $setup $hold]
  }
  return $slacks
}

proc limit_violations {} {
  set counts [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
    [sta::max_fanout_violation_count]]
  foreach count $counts {
    if {![string is integer -strict $count]} {
      error "trim: no limit count read ($counts)"
    }
  }
  return $counts
}

# Set the targets
# A scene may lose slack down to 20 ps of setup and 8 ps of hold, and no
# further than it stood before. The hold target is 3 ps above the ECO's,
# because the router reads hold in scan_shift up to 3.4 ps kinder than the
# routed timing.
set setup_target 20.0
set hold_target 8.0
set before [scene_slacks]
set limits_before [limit_violations]
foreach scene $scenes {
  lassign [dict get $before $scene] setup hold
  dict set targets $scene [list [expr {min($setup, $setup_target)}] [expr {min($hold, $hold_target)}]]
  puts [format "trim: before, %-18s setup %6.1f ps, hold %5.1f ps" $scene $setup $hold]
}
puts "trim: before, max slew, capacitance and fanout violations $limits_before"

proc missed_target {} {
  dict for {scene slacks} [scene_slacks] {
    lassign $slacks setup hold
    lassign [dict get $::targets $scene] setup_floor hold_floor
    if {$setup < $setup_floor - 1e-3} {
      return "setup in $scene"
    }
    if {$hold < $hold_floor - 1e-3} {
      return "hold in $scene"
    }
  }
  foreach count [limit_violations] was $::limits_before {
    if {$count > $was} {
      return "a limit"
    }
  }
  return ""
}

# List the hold buffers
# Only cells named by hold repair are taken, never port buffers, the clock
# tree, the clock switch or scan enable buffers, tie cells or dont_touch
# cells.
set candidates {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]] && [regexp {^BUF} [[$inst getMaster] getName]]
      && ![$inst isDoNotTouch]} {
    lappend candidates [$inst getName]
  }
}
puts "trim: [llength $candidates] hold buffers"

# Keep the hold buffers between the input ports and the first registers
# The hand-off views are timed with no driver at the ports. Without the
# constraints' driving cell those paths read hold up to 10 ps sooner, and
# on route 11's first trim func_a hold at FF fell from 4.7 to -5.7 ps there.
# The resets are left out, since their hold paths are false.
set frontier {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"
      && [$bterm getName] ni {core_rst_n ctl_rst_n}} {
    lappend frontier $net
  }
}
set port_cone [dict create]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [dict exists $port_cone [$inst getName]]} {
        continue
      }
      dict set port_cone [$inst getName] 1
      if {[regexp {^(DFF|SDF|DHL|DLL|ICG|fakeram)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend next [$pin getNet]
        }
      }
    }
  }
  set frontier $next
}
set kept_at_ports [llength [lmap name $candidates {expr {[dict exists $port_cone $name] ? $name : [continue]}}]]
set candidates [lmap name $candidates {expr {[dict exists $port_cone $name] ? [continue] : $name}}]
puts "trim: $kept_at_ports hold buffers behind the input ports kept, [llength $candidates] to try"
if {[llength $candidates] == 0} {
  error "trim: no hold buffers found in $input"
}

# Estimate the hold slack left without each buffer
# The slack through the output less the buffer's own early delay stands for
# it, and it must clear the aim below by 2 ps to be tried.
proc hold_left {name} {
  set output [get_pins $name/Y]
  set delay [expr {[get_property $output arrival_min] - [get_property [get_pins $name/A] arrival_min]}]
  expr {[get_property $output slack_min] - $delay}
}

# Remove a list of buffers
# Given no instance, remove_buffers strips every buffer of the design, the
# clock tree included, so the list is checked to be whole before the call
# and the cell count after it.
proc remove_listed {names} {
  set block [ord::get_db_block]
  if {[llength $names] == 0} {
    error "trim: empty removal list"
  }
  foreach name $names {
    if {[$block findInst $name] eq "NULL"} {
      error "trim: no instance $name"
    }
  }
  set count [llength [$block getInsts]]
  set nets {}
  set ::loads {}
  foreach name $names {
    foreach pin {A Y} {
      lappend nets [[[[$block findInst $name] findITerm $pin] getNet] getName]
    }
    foreach iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend ::loads [[$iterm getInst] getName] [[$iterm getMTerm] getName]
      }
    }
  }
  remove_buffers $names
  set removed [expr {$count - [llength [$block getInsts]]}]
  if {$removed != [llength $names]} {
    error "trim: remove_buffers took $removed cells for [llength $names] named"
  }
  foreach net [lsort -unique $nets] {
    set net [$block findNet $net]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Hold the paths through removed buffers further from zero
# Sign-off read the capture clock of a ctl_clk to clk_a path at FF 4.3 ps
# later than the router, and on route 10 the trim left that path at 1.5 ps
# where the router read over 6 ps. The pins that a removed buffer drove
# must therefore keep 13 ps of hold in every scene.
set path_aim [expr {$hold_target + 5.0}]
proc missed_path {} {
  set block [ord::get_db_block]
  foreach {inst pin} $::loads {
    if {[$block findInst $inst] eq "NULL"} {
      continue
    }
    set slack [get_property [get_pins $inst/$pin] slack_min]
    if {![string is double -strict $slack]} {
      error "trim: no hold slack read at $inst/$pin"
    }
    if {$slack < $::path_aim} {
      return "hold at a load"
    }
  }
  return ""
}

# Try a batch, and halve it where it fails
# Taking a trial back retimes the whole design, so batches that the
# estimate passes are tried at once.
set removed {}
set trials 0
set reasons {}
proc try_batch {names} {
  incr ::trials
  open_trial
  remove_listed $names
  set reason [missed_path]
  if {$reason eq ""} {
    set reason [missed_target]
  }
  if {$reason eq ""} {
    close_trial 1
    lappend ::removed {*}$names
    return
  }
  close_trial 0
  dict incr ::reasons $reason
  if {[llength $names] > 1} {
    set half [expr {[llength $names] / 2}]
    try_batch [lrange $names 0 $half-1]
    try_batch [lrange $names $half end]
  }
}

# Start the incremental routing of changed nets
global_route -start_incremental
open_trial

# Remove the hold buffers with the most in hand first
# The estimate runs optimistic by a few ps, so large batches take only
# buffers that clear the aim by 6 ps, and the rest go in small batches. The
# estimates are read again before each batch, since earlier removals move
# them. Route 11's trim took 146 trials. The limit stops a run that goes
# on far longer, and counts trials rather than seconds, so that a run stops
# at the same point on any machine.
set trial_limit 600
set remaining $candidates
foreach {clearance batch_size} {6.0 32 2.0 4} {
  while {[llength $remaining] > 0} {
    set ranked {}
    set kept {}
    foreach name $remaining {
      set left [hold_left $name]
      if {![string is double -strict $left]} {
        error "trim: no hold slack read through $name"
      }
      if {$left >= $path_aim + $clearance} {
        lappend ranked [list $name $left]
      } else {
        lappend kept $name
      }
    }
    if {[llength $ranked] == 0} {
      break
    }
    set ranked [lsort -real -decreasing -index 1 $ranked]
    try_batch [lmap item [lrange $ranked 0 $batch_size-1] {lindex $item 0}]
    set remaining [concat [lmap item [lrange $ranked $batch_size end] {lindex $item 0}] $kept]
    puts [format "trim: %d removed after %d trials, %d left, %d s" \
      [llength $removed] $trials [llength $remaining] [expr {[clock seconds] - $start}]]
    if {$trials >= $trial_limit} {
      break
    }
  }
  if {$trials >= $trial_limit} {
    puts "trim: stopped at the limit of $trial_limit trials with [llength $remaining] hold buffers untried"
    break
  }
}
puts "trim: removed [llength $removed] hold buffers"
dict for {reason count} $reasons {
  puts "trim: $count trials taken back for $reason"
}

# Route the changed nets
detailed_placement
global_route -end_incremental
detailed_route

# Extract again and time the routed result
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set trimmed_spef $layout_dir/$output.spef
write_spef $trimmed_spef
read_spef -name extracted $trimmed_spef
set after [scene_slacks]
set missed {}
foreach scene $scenes {
  lassign [dict get $after $scene] setup hold
  lassign [dict get $targets $scene] setup_floor hold_floor
  puts [format "trim: routed, %-18s setup %6.1f ps, hold %5.1f ps" $scene $setup $hold]
  if {$setup < $setup_floor - 1e-3 || $hold < $hold_floor - 1e-3} {
    lappend missed $scene
  }
}
set limits_after [limit_violations]
puts "trim: routed, max slew, capacitance and fanout violations $limits_after"
foreach count $limits_after was $limits_before {
  if {$count > $was} {
    lappend missed limits
  }
}

# Take the whole trim back if routing cost a target
if {[llength $missed] > 0} {
  puts "trim: routed result misses its targets in $missed, the trim is taken back"
  close_trial 0
  set removed {}
} else {
  close_trial 1
}

# Save the trimmed design
write_db $layout_dir/$output.odb
puts "trim: [llength $removed] cells removed, all hold buffers, in [expr {[clock seconds] - $start}] s"
puts "trim: wrote $layout_dir/$output.odb"
puts "trim: done"

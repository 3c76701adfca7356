# Clock tree figures

source [file join [file dirname [info script]] settings.tcl]

# Take the mode and the limits
set mode $::env(MODE)
set limits [dict create latency $clock_latency_limit skew 60.0]
foreach name [dict keys $limits] {
  set variable [string toupper $name]_LIMIT
  if {[info exists ::env($variable)]} {
    dict set limits $name $::env($variable)
  }
}
set database $layout_dir/final.odb
if {[info exists ::env(CLOCK_DB)]} {
  set database $::env(CLOCK_DB)
}
set spef [file rootname $database].spef

# Read three corners
set corners {ss tt ff}
define_corners {*}$corners
foreach lib $slow_libs {
  foreach corner $corners {
    read_liberty -corner $corner [string map [list _SS_ _[string toupper $corner]_] $lib]
  }
}

# Read the routed design and its parasitics
puts "clock: $mode from $database"
read_db $database
source $platform_dir/setRC.tcl
if {![file exists $spef]} {
  error "clock: no parasitics in $spef"
}
foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $constraint_dir/$mode.sdc
set_propagated_clock [all_clocks]

# Name the core clock of the mode
set clock_port [dict get {func_a clk_a func_b clk_b} $mode]
set clock [get_clocks $clock_port]
set half_period [expr {[get_property $clock period] / 2.0}]

# Collect the sinks behind the switch
# The switch's own synchronizers run on the pin clocks ahead of it, so
# they are no sinks of the tree.
set sinks {}
foreach pin [all_registers -clock_pins -clock $clock] {
  if {![string match u_clock_mux.* [get_full_name $pin]]} {
    lappend sinks $pin
  }
}
set srams [get_cells -filter "ref_name == $sram_master" *]
foreach pin [get_pins -of_objects $srams -filter "lib_pin_name == clk"] {
  lappend sinks $pin
}
puts "clock: [llength $sinks] sinks of $clock_port, [llength $srams] of them SRAMs"

# Time a pin's falling edge against its rising one
# Each arrival is the midpoint of its early and late values. The result is
# the falling edge's delay from the pin's falling edge less the rising
# edge's delay from its rising edge.
proc edge_split {pin clock_port corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock_port \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock: no rising arrival of $clock_port at [get_full_name $pin]"
  }
  set rise [expr {($early + $late) / 2}]
  if {![regexp "\\($clock_port v\\) r \[-0-9.:\]+ f (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "clock: no falling arrival of $clock_port at [get_full_name $pin]"
  }
  set fall [expr {($early + $late) / 2}]
  return [expr {$fall - $::half_period - $rise}]
}
set pin_input [get_pins -of_objects [get_cells ${clock_port}_buffer*] -filter "direction == input"]
if {[llength $pin_input] != 1} {
  error "clock: [llength $pin_input] pin buffer inputs for $clock_port"
}

# Measure each corner
# Each arrival is taken midway between its early and late values, so that
# the derates for variation on the die do not count as skew.
set misses 0
set switch_output [get_pins u_clock_mux.u_core_out/Y]
foreach corner $corners {
  set latest 0.0
  set earliest 1e9
  foreach pin $sinks {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp "\\($clock_port \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "clock: no rising arrival of $clock_port at [get_full_name $pin]"
    }
    set arrival [expr {($early + $late) / 2}]
    if {$arrival > $latest} {
      set latest $arrival
      set latest_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $pin]
    }
  }
  set skew [expr {$latest - $earliest}]

  # Compare the switch's rising and falling edges with the pin's
  # The distortion is taken from the pin buffer's input, where the clock
  # stands as the integration notes give it: each edge's 50% point half a
  # period from the other. The driving cell of the constraints, a model of
  # the chip's driver, falls 2 ps sooner than it rises at SS, and that split
  # belongs to the chip.
  set distortion [expr {[edge_split $switch_output $clock_port $corner] - [edge_split $pin_input $clock_port $corner]}]
  set pulse [expr {$half_period - abs($distortion)}]

  # Print and judge the figures
  foreach {name value limit good} [list \
      latency $latest [dict get $limits latency] [expr {$latest <= [dict get $limits latency]}] \
      skew $skew [dict get $limits skew] [expr {$skew <= [dict get $limits skew]}]] {
    set verdict [expr {$good ? "met" : "MISSED"}]
    if {!$good} {
      incr misses
    }
    puts [format "clock: %s %s %-7s %8.2f ps, limit %.2f ps, %s" $mode $corner $name $value $limit $verdict]
  }
  puts [format "clock: %s %s pulse   %8.2f ps from the tables, distortion %+.2f ps from the pin, judged by the switch-path simulation" \
    $mode $corner $pulse $distortion]
  puts [format "clock: %s %s latest sink %s, earliest %s" $mode $corner $latest_pin $earliest_pin]
}

# Fail on a miss
if {$misses} {
  puts "clock: $mode has $misses misses"
  exit 1
}
puts "clock: $mode meets its latency and skew limits"

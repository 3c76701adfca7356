# Clock switch path deck

source [file join [file dirname [info script]] settings.tcl]

# Take the inputs
set database $layout_dir/final.odb
if {[info exists ::env(SWITCH_DB)]} {
  set database $::env(SWITCH_DB)
}
set spef [file rootname $database].spef
set deck_dir $layout_dir/switch
if {[info exists ::env(SWITCH_DECK_DIR)]} {
  set deck_dir $::env(SWITCH_DECK_DIR)
}
if {[info exists ::env(SWITCH_KIT)]} {
  set kit_dir $::env(SWITCH_KIT)
} else {
  set kit_dir $::env(PDK_ROOT)/asap7
}
set kit_netlists {}
foreach flavour {R L SL} {
  lappend kit_netlists $kit_dir/netlist/asap7sc7p5t_28_$flavour.sp
}
foreach path [list $database $spef {*}$kit_netlists] {
  if {![file exists $path]} {
    error "switch: no file $path"
  }
}
file mkdir $deck_dir

# Read three corners
set corners {ss tt ff}
define_corners {*}$corners
foreach lib $slow_libs {
  foreach corner $corners {
    read_liberty -corner $corner [string map [list _SS_ _[string toupper $corner]_] $lib]
  }
}

# Take supply, temperature and slew points from the Liberty headers
# Every cell library of a corner must agree, because the deck has one supply
# and one temperature.
proc liberty_header {path} {
  set channel [open $path rb]
  if {[string match *.gz $path]} {
    zlib push gunzip $channel
  }
  set text [read $channel 20000]
  close $channel
  set header {}
  foreach key {nom_voltage nom_temperature slew_lower_threshold_pct_rise slew_upper_threshold_pct_rise
      slew_lower_threshold_pct_fall slew_upper_threshold_pct_fall} {
    if {![regexp "\n\\s*$key\\s*:\\s*(\[-0-9.eE+\]+)\\s*;" $text -> value]} {
      error "switch: no $key in $path"
    }
    dict set header $key $value
  }
  return $header
}
set conditions {}
foreach corner $corners {
  foreach lib $slow_libs {
    if {![string match *_SS_* [file tail $lib]]} {
      continue
    }
    set path [string map [list _SS_ _[string toupper $corner]_] $lib]
    set header [liberty_header $path]
    if {![dict exists $conditions $corner]} {
      dict set conditions $corner $header
    } elseif {$header ne [dict get $conditions $corner]} {
      error "switch: $path has $header, other libraries of $corner have [dict get $conditions $corner]"
    }
  }
  puts "switch: $corner at [dict get $conditions $corner nom_voltage] V and [dict get $conditions $corner nom_temperature] C"
}

# Read the routed design
puts "switch: reading $database"
read_db $database
foreach corner $corners {
  read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $constraint_dir/func_a.sdc
set block [ord::get_db_block]

# Helpers for the database walk
proc find_instance {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "switch: no instance $name"
  }
  return $inst
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "switch: [$inst getName]/$pin is not connected"
  }
  return [$iterm getNet]
}

proc signal_iterms {inst direction} {
  set iterms {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm getIoType] eq $direction} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc net_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    error "switch: net [$net getName] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  if {![dict exists $::register_masters $master]} {
    set found 0
    foreach lib_pin [get_lib_pins */$master/*] {
      if {[get_property $lib_pin is_register_clock]} {
        set found 1
      }
    }
    dict set ::register_masters $master $found
  }
  return [dict get $::register_masters $master]
}
set register_masters {}

proc clock_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $::clock_ports} {
      return [$bterm getName]
    }
  }
  return ""
}

# A register belongs to the switch when its clock comes from a pin, either
# straight or through the pin buffer.
proc clocked_from_pin {inst} {
  foreach iterm [signal_iterms $inst INPUT] {
    set lib_pin [lindex [get_lib_pins */[[$inst getMaster] getName]/[[$iterm getMTerm] getName]] 0]
    if {![get_property $lib_pin is_register_clock]} {
      continue
    }
    set net [$iterm getNet]
    if {[clock_port $net] ne ""} {
      return 1
    }
    foreach input [signal_iterms [[net_driver $net] getInst] INPUT] {
      if {[clock_port [$input getNet]] ne ""} {
        return 1
      }
    }
  }
  return 0
}

# Name the switch's own inputs
# The select enters at the D pins of the first synchronizer stages and
# scan_mode at the B pin of the core scan gate, each in its own polarity, so
# the deck drives these nets in place of their drivers.
set clock_ports {clk_a clk_b scan_clk}
set boundary {}
foreach side {a b} {
  set stages [get_cells u_clock_mux.u_select_sync_$side.sync_stage1*]
  if {[llength $stages] != 1} {
    error "switch: [llength $stages] first stages of u_select_sync_$side"
  }
  dict set boundary [[pin_net [find_instance [get_full_name $stages]] D] getName] select
}
dict set boundary [[pin_net [find_instance u_clock_mux.u_core_scan] B] getName] scan_mode
if {[llength [lsort -unique [dict values $boundary]]] != 2 || [dict size $boundary] != 2} {
  error "switch: the select and scan_mode nets are not one each: $boundary"
}

# Walk back from the switch output
# The walk takes every gate and register of the switch and stops at the
# clock pins and the two inputs above. A register on another clock or more
# than 64 cells means it has left the switch.
set cells {}
set deck_nets {}
set port_nets {}

proc include_cell {inst} {
  if {[$inst getName] in $::cells} {
    return
  }
  lappend ::cells [$inst getName]
  if {[llength $::cells] > 64} {
    error "switch: the walk left the switch at [$inst getName]"
  }
  foreach iterm [signal_iterms $inst INPUT] {
    if {[$iterm getNet] eq "NULL"} {
      error "switch: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
    visit_net [$iterm getNet]
  }
}

proc visit_net {net} {
  set name [$net getName]
  if {[dict exists $::deck_nets $name]} {
    return
  }
  dict set ::deck_nets $name 1
  foreach bterm [$net getBTerms] {
    set port [$bterm getName]
    if {$port ni $::clock_ports && $port ne "scan_mode"} {
      error "switch: the walk reached port $port"
    }
    dict set ::port_nets $port $name
    return
  }
  if {[dict exists $::boundary $name]} {
    return
  }
  set inst [[net_driver $net] getInst]
  if {[is_register $inst] && ![clocked_from_pin $inst]} {
    error "switch: the walk reached [$inst getName], a register on another clock"
  }
  include_cell $inst
}

set switch_output [find_instance u_clock_mux.u_core_out]
include_cell $switch_output
foreach port $clock_ports {
  if {![dict exists $port_nets $port]} {
    error "switch: the walk did not reach $port"
  }
}

# Add the output nets of the switch's cells
foreach name $cells {
  foreach iterm [signal_iterms [find_instance $name] OUTPUT] {
    if {[$iterm getNet] ne "NULL"} {
      dict set deck_nets [[$iterm getNet] getName] 1
    }
  }
}

# Find the first tree buffer
# Its transistors are simulated and its own output net is lumped.
set output_net [pin_net $switch_output Y]
set tree_inputs {}
foreach iterm [$output_net getITerms] {
  if {[$iterm getIoType] eq "INPUT"} {
    lappend tree_inputs $iterm
  }
}
if {![llength $tree_inputs]} {
  error "switch: u_clock_mux.u_core_out/Y drives nothing"
}
set tree_cells {}
foreach iterm $tree_inputs {
  set inst [$iterm getInst]
  lappend tree_cells [$inst getName]
  puts "switch: first tree cell [$inst getName] ([[$inst getMaster] getName])"
}
puts "switch: [llength $cells] cells and [dict size $deck_nets] nets in the switch"

# Trace each clock from its pin to the switch output
proc trace_back {inst out_pin port} {
  foreach iterm [signal_iterms $inst INPUT] {
    set net [$iterm getNet]
    set in_pin [[$iterm getMTerm] getName]
    if {[clock_port $net] eq $port} {
      return [list [list [$inst getName] $in_pin $out_pin]]
    }
    if {[llength [$net getBTerms]] || [dict exists $::boundary [$net getName]]} {
      continue
    }
    set driver [net_driver $net]
    set source [$driver getInst]
    if {[$source getName] ni $::cells || [is_register $source]} {
      continue
    }
    set stages [trace_back $source [[$driver getMTerm] getName] $port]
    if {[llength $stages]} {
      return [concat $stages [list [list [$inst getName] $in_pin $out_pin]]]
    }
  }
  return {}
}
set paths {}
foreach port {clk_a clk_b} {
  set stages [trace_back $switch_output Y $port]
  if {![llength $stages]} {
    error "switch: no path from $port to the switch output"
  }
  dict set paths $port $stages
  puts "switch: $port passes [llength $stages] cells"
}

# Read the kit's pin order of each cell
set kit_pins {}
foreach path $kit_netlists {
  set channel [open $path]
  set text [read $channel]
  close $channel
  foreach {line master pins} [regexp -all -inline -line {^\.subckt\s+(\S+)\s+(.*)$} $text] {
    dict set kit_pins $master [string trim $pins]
  }
}
unset text

# Name the nodes
# SPICE takes no dots, dollars or brackets in a node, and ngspice folds case.
set node_owners {}
proc node_name {name} {
  set name [string map {\\ ""} $name]
  set node [string tolower [regsub -all {[^A-Za-z0-9_]+} $name _]]
  if {[dict exists $::node_owners $node] && [dict get $::node_owners $node] ne $name} {
    error "switch: $name and [dict get $::node_owners $node] both become node $node"
  }
  dict set ::node_owners $node $name
  return $node
}
proc pin_node {inst pin} {
  return [node_name "$inst/$pin"]
}

# Read the name map of the parasitics
puts "switch: reading $spef"
set channel [open $spef]
set spef_text [read $channel]
close $channel
set map_start [string first "\n*NAME_MAP" $spef_text]
set map_end [string first "\n*PORTS" $spef_text $map_start]
if {$map_end < 0} {
  set map_end [string first "\n*D_NET" $spef_text $map_start]
}
if {$map_start < 0 || $map_end < 0} {
  error "switch: no name map in $spef"
}
set spef_index {}
set spef_names {}
foreach {line index name} [regexp -all -inline -line {^\*(\d+)\s+(\S+)$} [string range $spef_text $map_start $map_end]] {
  set plain [string map {\\ ""} $name]
  dict set spef_index $plain $index
  dict set spef_names $index $plain
}
puts "switch: [dict size $spef_index] names in the map"

# Turn a node of the parasitics into a deck node
# A node on a net outside the deck is a coupling that goes to ground, and so
# is a port outside the deck: route 10 coupled the clock select net to the
# axil_rdata[25] port, whose node then floated and slowed the simulation
# about sevenfold.
proc spef_node {token net_index net_name} {
  set plain [string map {\\ ""} $token]
  if {![string match {\**} $plain]} {
    if {![dict exists $::port_nets $plain]} {
      return 0
    }
    return [node_name "port/$plain"]
  }
  if {![regexp {^\*(\d+)(?::(.+))?$} $plain -> index suffix]} {
    error "switch: unreadable node $token in net $net_name"
  }
  if {![dict exists $::spef_names $index]} {
    error "switch: node $token of net $net_name is not in the name map"
  }
  set name [dict get $::spef_names $index]
  if {$suffix eq ""} {
    return [node_name "port/$name"]
  }
  if {$index == $net_index} {
    return [node_name "$name/$suffix"]
  }
  set inst [$::block findInst $name]
  if {$inst ne "NULL"} {
    set iterm [$inst findITerm $suffix]
    if {$iterm eq "NULL"} {
      error "switch: node $token of net $net_name names no pin"
    }
    if {[$iterm getNet] ne "NULL" && [dict exists $::deck_nets [[$iterm getNet] getName]]} {
      return [pin_node $name $suffix]
    }
    return 0
  }
  set other [$::block findNet $name]
  if {$other eq "NULL"} {
    error "switch: node $token of net $net_name is neither pin nor net"
  }
  if {[dict exists $::deck_nets $name]} {
    return [node_name "$name/$suffix"]
  }
  return 0
}

# Take each deck net's resistors and capacitors
set wires {}
set couplings {}
set element 0
foreach name [lsort [dict keys $deck_nets]] {
  if {![dict exists $spef_index $name]} {
    error "switch: net $name is not in $spef"
  }
  set index [dict get $spef_index $name]
  set start [string first "\n*D_NET *$index " $spef_text]
  if {$start < 0} {
    error "switch: net $name has no parasitics in $spef"
  }
  set end [string first "\n*END" $spef_text $start]
  set section [split [string range $spef_text $start $end] "\n"]
  set part ""
  set pins {}
  set lines [list "* net $name"]
  foreach line $section {
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields]} {
      continue
    }
    switch -glob -- [lindex $fields 0] {
      {\*D_NET} {continue}
      {\*CONN} {set part conn; continue}
      {\*CAP} {set part cap; continue}
      {\*RES} {set part res; continue}
      {\*I} {
        lappend pins [spef_node [lindex $fields 1] $index $name]
        continue
      }
      {\*P} {
        lappend pins [spef_node [lindex $fields 1] $index $name]
        continue
      }
    }
    if {$part eq "cap" && [llength $fields] == 3} {
      set node [spef_node [lindex $fields 1] $index $name]
      lappend lines "c[incr element] $node 0 [format %.6e [expr {[lindex $fields 2] * 1e-12}]]"
    } elseif {$part eq "cap" && [llength $fields] == 4} {
      set first [spef_node [lindex $fields 1] $index $name]
      set second [spef_node [lindex $fields 2] $index $name]
      set value [format %.6e [expr {[lindex $fields 3] * 1e-12}]]
      if {$second eq "0"} {
        lappend lines "c[incr element] $first 0 $value"
      } else {
        # Keep a coupling between two deck nets once, as both nets list it
        set key [list {*}[lsort [list $first $second]] $value]
        if {![dict exists $couplings $key]} {
          dict set couplings $key 1
          lappend lines "c[incr element] $first $second $value"
        }
      }
    } elseif {$part eq "res" && [llength $fields] == 4} {
      set first [spef_node [lindex $fields 1] $index $name]
      set second [spef_node [lindex $fields 2] $index $name]
      set value [expr {max([lindex $fields 3], 1e-3)}]
      lappend lines "r[incr element] $first $second [format %.6g $value]"
    } elseif {$part in {cap res}} {
      error "switch: unreadable line in net $name: $line"
    }
  }
  dict set wires $name $lines

  # Check that the parasitics hold every pin of the net
  set net [$block findNet $name]
  foreach iterm [$net getITerms] {
    set node [pin_node [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    if {$node ni $pins} {
      error "switch: pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is missing from net $name in $spef"
    }
  }
}
unset spef_text

# Read one corner's pin and wire capacitances of a net
proc net_capacitances {corner name} {
  with_output_to_variable text {report_net -scene $corner -digits 5 $name}
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "switch: no total capacitance of $name at $corner"
  }
  if {$high eq ""} {
    set high $low
  }
  set result [dict create total [expr {($low + $high) / 2}]]
  foreach {line pin low high} [regexp -all -inline -line {^\s*(\S+) input \(\S+\) ([0-9.]+)(?:-([0-9.]+))?} $text] {
    if {$high eq ""} {
      set high $low
    }
    dict set result pin [string map {\\ ""} $pin] [expr {($low + $high) / 2}]
  }
  return $result
}

# Read one corner's slew at a port
# The midpoint of the early and late slew is taken.
proc port_slews {corner port} {
  with_output_to_variable text {report_slews -scenes $corner -digits 3 [get_ports $port]}
  if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $text -> rise_early rise_late fall_early fall_late]} {
    error "switch: no slew at port $port at $corner: $text"
  }
  return [list [expr {($rise_early + $rise_late) / 2}] [expr {($fall_early + $fall_late) / 2}]]
}

# Write a cell instance in the kit's pin order
proc cell_line {name pin_nodes} {
  set inst [find_instance $name]
  set master [[$inst getMaster] getName]
  if {![dict exists $::kit_pins $master]} {
    error "switch: the kit has no netlist of $master"
  }
  set nodes {}
  foreach pin [dict get $::kit_pins $master] {
    switch -- $pin {
      VSS {lappend nodes 0}
      VDD {lappend nodes vdd}
      default {
        if {[dict exists $pin_nodes $pin]} {
          lappend nodes [dict get $pin_nodes $pin]
          continue
        }
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
          error "switch: $master has no pin $pin in the database"
        }
        if {[$iterm getNet] eq "NULL"} {
          if {[$iterm getIoType] ne "OUTPUT"} {
            error "switch: input $name/$pin is not connected"
          }
        }
        lappend nodes [pin_node $name $pin]
      }
    }
  }
  return "x[node_name $name] [join $nodes] $master"
}

# Write one deck for each corner
set pin_offsets {}
foreach corner $corners {
  set deck $deck_dir/switch_path_$corner.sp
  set file [open $deck w]
  set condition [dict get $conditions $corner]
  puts $file "* Clock switch path at $corner, routed"
  puts $file "* Generated by flow/switch_spice.tcl from $database and $spef; do not edit."
  puts $file "* @corner $corner [dict get $condition nom_voltage] [dict get $condition nom_temperature]\
    [dict get $condition slew_lower_threshold_pct_rise] [dict get $condition slew_upper_threshold_pct_rise]\
    [dict get $condition slew_lower_threshold_pct_fall] [dict get $condition slew_upper_threshold_pct_fall]"

  # List the stimulus and probe nodes
  foreach port $clock_ports {
    lassign [port_slews $corner $port] rise fall
    puts $file "* @port $port [node_name port/$port] [format %.3f $rise] [format %.3f $fall]"
  }
  dict for {name role} $boundary {
    set driver [net_driver [$block findNet $name]]
    puts $file "* @drive $role [pin_node [[$driver getInst] getName] [[$driver getMTerm] getName]] $name"
  }
  foreach side {a b} {
    puts $file "* @enable $side [pin_node u_clock_mux.u_gate_$side ENA]"
  }
  puts $file "* @output u_clock_mux.u_core_out/Y [pin_node u_clock_mux.u_core_out Y]"
  foreach iterm $tree_inputs {
    set name [[$iterm getInst] getName]
    set pin [[$iterm getMTerm] getName]
    puts $file "* @tree $name/$pin [pin_node $name $pin]"
  }
  dict for {port stages} $paths {
    foreach stage $stages {
      lassign $stage name in_pin out_pin
      set master [[[find_instance $name] getMaster] getName]
      puts $file "* @stage $port $name $master $in_pin $out_pin [pin_node $name $in_pin] [pin_node $name $out_pin]"
    }
  }
  foreach name [concat $cells $tree_cells] {
    puts $file "* @cell $name [[[find_instance $name] getMaster] getName] x[node_name $name]"
  }

  # Write the switch's cells
  puts $file "\n* switch cells"
  foreach name $cells {
    puts $file [cell_line $name {}]
  }

  # Write the tree cells with their output nets lumped
  puts $file "\n* first tree cells, output nets lumped"
  foreach name $tree_cells {
    set inst [find_instance $name]
    puts $file [cell_line $name {}]
    foreach iterm [signal_iterms $inst OUTPUT] {
      if {[$iterm getNet] eq "NULL"} {
        continue
      }
      set load [dict get [net_capacitances $corner [[$iterm getNet] getName]] total]
      puts $file "c[incr element] [pin_node $name [[$iterm getMTerm] getName]] 0 [format %.6e [expr {$load * 1e-15}]]"
    }
  }

  # Write the wires and the pins of cells outside the deck
  # Those pins are Liberty capacitances, the mean of rise and fall.
  puts $file "\n* wires"
  set all_cells [concat $cells $tree_cells]
  foreach name [lsort [dict keys $deck_nets]] {
    puts $file [join [dict get $wires $name] "\n"]
    set net [$block findNet $name]
    set capacitances {}
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {$inst_name in $all_cells} {
        continue
      }
      if {[$iterm getIoType] ne "INPUT"} {
        if {[dict exists $boundary $name]} {
          continue
        }
        error "switch: $inst_name drives deck net $name from outside the switch"
      }
      if {![llength $capacitances]} {
        set capacitances [net_capacitances $corner $name]
      }
      set pin [string map {\\ ""} $inst_name]/[[$iterm getMTerm] getName]
      if {![dict exists $capacitances pin $pin]} {
        error "switch: no capacitance of $pin at $corner"
      }
      set value [dict get $capacitances pin $pin]
      puts $file "* pin $pin [format %.4f $value] fF"
      puts $file "c[incr element] [pin_node $inst_name [[$iterm getMTerm] getName]] 0 [format %.6e [expr {$value * 1e-15}]]"
    }
  }
  close $file
  puts "switch: wrote $deck"
}

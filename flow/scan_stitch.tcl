# Scan chain stitching

set chains 16
set block [ord::get_db_block]
set db [ord::get_db]
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx4_ASAP7_75t_R]
set scan_mode_net [$block findNet scan_mode]
set scan_enable_net [$block findNet scan_en]
set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# Order flops in bands of four rows, turning at each band
proc serpentine {flops southward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $::band}]
    set along [expr {($row % 2) ? -$x : $x}]
    lappend keyed [list $inst [expr {$southward ? -$row : $row}] $along]
  }
  set order {}
  foreach flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {
    lappend order [lindex $flop 0]
  }
  return $order
}

# Collect the scan flops by place
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set count [llength $flops]
if {$count < $chains} {
  error "scan stitch: only $count scan flops"
}
puts "scan stitch: $count scan flops into $chains chains"

# Cut the core into strips of equal flop count, west to east
set flops [lsort -integer -index 1 $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set strip [lrange $flops $first $last]

  # Run south in the west half of the strip and back north in the east half
  set half [expr {[llength $strip] / 2}]
  set order [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] 1] \
    [serpentine [lrange $strip $half end] 0]]

  # Thread scan in through the strip
  set previous_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $previous_net
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "scan_chain_${chain}_[$inst getName]"]
    }
    set previous_net [$output getNet]
  }
  set end [lindex $order end]

  # Refuse a chain that ends on a synchronizer
  foreach pattern $scan_exclude {
    if {[string match $pattern [$end getName]]} {
      error "scan stitch: chain $chain ends on [$end getName]"
    }
  }

  # Drive scan out with scan mode and the chain end, beside the pin
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_term getNet]
  foreach iterm [$out_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $scan_mode_net
  [$gate findITerm B] connect $previous_net
  [$gate findITerm Y] connect $out_net
  set pin_box [[lindex [$out_term getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $gate setLocation [$pin_box xMin] [expr {[$core yMax] - $band}]
  $gate setPlacementStatus PLACED

  # Give the chain its own scan enable branch at its middle
  set enable_net [odb::dbNet_create $block "scan_en_chain_$chain"]
  set sum_x 0
  set sum_y 0
  foreach inst $order {
    set enable [$inst findITerm SE]
    $enable disconnect
    $enable connect $enable_net
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_$chain"]
  [$buffer findITerm A] connect $scan_enable_net
  [$buffer findITerm Y] connect $enable_net
  $buffer setLocation [expr {$sum_x / [llength $order]}] [expr {$sum_y / [llength $order]}]
  $buffer setPlacementStatus PLACED

  puts [format "scan stitch: chain %2d has %d flops, ends at %s" $chain [llength $order] [$end getName]]
}
# Remove the buffers, inverters and tie cells left with no load
# Timing-driven global placement buffers the scan enable net before the
# chains take their loads onto branches of their own, and synthesis drives
# each scan out port from a tie cell through a buffer. Once the chains are
# stitched those trees and buffers drive nothing: route 10's placement kept
# 1,409 such cells, and 626 of them were still in its routed design, wired.
# Any other cell left with no load stops the stage.
set swept 0
set swept_any 1
while {$swept_any} {
  set swept_any 0
  foreach inst [$block getInsts] {
    set outputs 0
    set nets {}
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      lappend nets $net
      if {[llength [$net getBTerms]] > 0} {
        set loaded 1
      }
      foreach sink [$net getITerms] {
        if {[$sink isInputSignal]} {
          set loaded 1
        }
      }
    }
    if {$outputs == 0 || $loaded} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|CKINV|TIE)} $master] || [$inst isDoNotTouch]} {
      error "scan stitch: [$inst getName] ($master) drives nothing"
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    incr swept
    set swept_any 1
  }
}
puts "scan stitch: $swept buffers, inverters and tie cells with no load removed"
puts "scan stitch: done"

# Routed timing by mode

source [file join [file dirname [info script]] settings.tcl]
set threads 8
set_thread_count $threads
set mode $::env(MODE)

# Read three corners
set corners {ss tt ff}
define_corners {*}$corners
foreach lib $slow_libs {
  foreach corner $corners {
    read_liberty -corner $corner [string map [list _SS_ _[string toupper $corner]_] $lib]
  }
}

# Read the routed design under the mode's constraints
puts "timing: $mode from $layout_dir/final.odb"
read_db $layout_dir/final.odb
foreach corner $corners {
  read_spef -corner $corner $layout_dir/final.spef
}

# Read the constraints with the parasitics in place
# The port budgets count from the register that arrives at the mean, which
# is chosen when the constraints are read, so the wires must be known then.
set ::clock_tree_built 1
read_sdc $constraint_dir/$mode.sdc
set_propagated_clock [all_clocks]

# Report each corner
set report $report_dir/final_$mode.rpt
file delete $report
foreach corner $corners {
  set setup [worst_slack -max -corner $corner]
  set hold [worst_slack -min -corner $corner]
  puts [format "timing: %s %s setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
  with_output_to_variable text {
    report_checks -corner $corner -path_delay max -fields {slew cap fanout} -digits 1
    report_checks -corner $corner -path_delay min -fields {slew cap fanout} -digits 1
  }
  set file [open $report a]
  puts $file "corner $corner setup $setup hold $hold"
  puts $file $text
  close $file
}
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "timing: %s worst setup %.1f ps, total %.1f ps" $mode $setup [sta::total_negative_slack -max]]
puts [format "timing: %s worst hold %.1f ps, total %.1f ps" $mode $hold [sta::total_negative_slack -min]]
puts "timing: wrote $report"

# Timing ECO on the routed design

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

# Read the routed design
puts "eco: reading $layout_dir/9_routed.odb"
read_db $layout_dir/9_routed.odb
source $platform_dir/setRC.tcl

# Extract before the constraints are read
# The port budgets count from the register that arrives at the mean, which
# is chosen when the constraints are read, so the wires must be known then.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules

# Time it as sign-off's mode A
# Only func_a misses after routing. Its case analysis holds scan_en low,
# under which the slices' paths are slower than under the flow's
# constraints, which leave scan_en free.
set ::clock_tree_built 1
read_sdc $constraint_dir/func_a.sdc
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
set_layout_rules

# Repair the last misses on extracted wires
# The router's own round is named by the make include. It sizes and
# buffers on the worst paths, moves the clocks of late registers and
# routes only the nets it touched.
if {[info exists ::env(ECO_REPAIR)]} {
  puts "eco: repairing the last misses"
  source $::env(ECO_REPAIR)
}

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

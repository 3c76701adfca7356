# Layout settings

set design duvetyn_spa
set flow_dir [file dirname [file normalize [info script]]]
set repo_dir [file dirname $flow_dir]

# Build folders
set build_dir $::env(BUILD)
set layout_dir $build_dir/pnr
if {[info exists ::env(LAYOUT_DIR)]} {
  set layout_dir $::env(LAYOUT_DIR)
}
set report_dir $layout_dir/reports
file mkdir $layout_dir $report_dir

# Inputs
set netlist $build_dir/synth/$design.v
if {[info exists ::env(NETLIST)]} {
  set netlist $::env(NETLIST)
}
set constraint_dir $repo_dir/constraints
if {[info exists ::env(CONSTRAINT_DIR)]} {
  set constraint_dir $::env(CONSTRAINT_DIR)
}
set flow_sdc $constraint_dir/flow.sdc

# Threads
set threads 4
set_thread_count $threads

# Platform views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_master fakeram_256x128
set sram_lef $platform_dir/lef/$sram_master.lef
set sram_lib $platform_dir/lib/NLDM/$sram_master.lib

# Slow corner libraries
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
lappend slow_libs $sram_lib

# Floorplan targets
# The outline was fixed at RTL freeze from 63% utilization at the start and
# 1.6:1, so later synthesis and ECO changes leave the die where it is.
set core_utilization 0.63
set aspect_ratio 1.6
set die_width 312.34
set die_height 195.21
set core_margin 2.16
set site asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set sram_halo 2.0
# The upper SRAM of a column stands 2.16 um (8 rows) above the lower one. At
# 4.32 um the strip above the columns was 16.41 um high and short of
# horizontal tracks over the middle columns (run "route 10").
set sram_gap 2.16
# The columns stand 2.16 um (8 rows, 15 M4 tracks) above the core's south
# edge. Flush south, the nets that pass under the back-to-back columns had
# only the 2.16 um margin, and 34 gcell edges there were over capacity.
set sram_lift 2.16

# Insertion delay limit of the core clock at SS, from clk_a and clk_b
set clock_latency_limit 380.0

# Synchronizer stages and the clock switch stay out of the chains
set scan_exclude {*.sync_stage* *.reset_stage* u_clock_mux.*}

# Routing layers
set min_routing_layer M1
set min_signal_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Cells barred from repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4* DFFLQ*}

# Global route capacity kept for detailed routing
set routing_adjustment 0.25

# Read the views of every stage
proc read_views {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_lef $::sram_lef
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

# Set the layers that routing may use
proc set_layout_rules {} {
  set_routing_layers -signal $::min_signal_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
  set_global_routing_layer_adjustment $::min_signal_layer-$::max_routing_layer $::routing_adjustment
}

# Parasitic extraction

source [file join [file dirname [info script]] settings.tcl]
set threads 8
set_thread_count $threads

# Read the routed design
read_views
puts "extract: reading $layout_dir/final.odb"
read_db $layout_dir/final.odb

# Extract with the kit's rules
# ASAP7 has one set of rules, so every corner reads the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $layout_dir/final.spef
puts "extract: wrote $layout_dir/final.spef"

# Block abstract: LEF and one timing view per corner

source flow/setup.tcl
set corner $::env(CORNER)
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

# Read one corner alone
# With several corners loaded, a fast view takes the slow clock-to-output, which would hide
# hold misses at the top.
read_views $corner
read_db $build_dir/final.odb

# Time without port drivers, on the built tree and the extracted wires
# The model would otherwise count the driver of the clock port into every arc, and the top
# times its own drivers.
set ::env(SDC_NO_DRIVER) 1
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
# The kit has one set of extraction rules, so the typical view reads the slow corner's file.
read_spef $build_dir/final_[expr {$corner eq "fast" ? "fast" : "slow"}].spef

# Write the views
write_timing_model -library_name ${level}_$corner $abstract_dir/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
}
puts "abstract: wrote $corner views of $level from the routed block"

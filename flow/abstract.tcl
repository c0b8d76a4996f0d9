# Block abstract: LEF and one timing view per corner

source flow/setup.tcl
set corner $::env(CORNER)
set stage $::env(ABSTRACT_STAGE)
set abstract_dir $build_dir/abstract
file mkdir $abstract_dir

# Read one corner alone
# With several corners loaded, a fast view takes the slow clock-to-output, which would hide
# hold misses at the top.
read_views $corner
read_db $build_dir/$stage.odb

# Time without port drivers
# The model would otherwise count the driver of the clock port into every arc, and the top
# times its own drivers.
set ::env(SDC_NO_DRIVER) 1
read_sdc $sdc_file
source $rc_script
estimate_parasitics -placement

# Write the views
write_timing_model -library_name ${level}_$corner $abstract_dir/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $abstract_dir/$level.lef
}
puts "abstract: wrote $corner views of $level from $stage"

# Fill, checks and extraction

source flow/setup.tcl
open_stage 9_detail_route {slow fast}

# Fill the rows
# Only the plain fillers go in after routing, since the decap cells carry M1 shapes that
# could crowd the router's M1 pin access.
filler_placement $fill_cells
global_connect
check_placement -verbose -report_file_name $report_dir/10_final.placement.rpt

# Check the wires against the rules
drt::check_drc -output_file $report_dir/10_final.drc.rpt
report_supply_pins 10_final

# Write the database first, since extraction drops the router's patches
save_stage 10_final

# Extract the wires
# The kit has one set of extraction rules, so the slow and the fast corner read the same file.
extract_parasitics -ext_model_file $rcx_rules
foreach corner {slow fast} {
    write_spef $build_dir/10_final_$corner.spef
}
puts "flow: wrote $build_dir/10_final_slow.spef and 10_final_fast.spef"

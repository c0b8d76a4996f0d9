# Detailed placement

source flow/setup.tcl
open_stage 5_global_place

# Repair slew, load and fanout, then timing, on placement estimates
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $report_dir/6_detail_place.placement.rpt

# Check the supply of every placed cell
check_power_grid -net VDD -error_file $report_dir/6_detail_place.VDD.rpt
check_power_grid -net VSS -error_file $report_dir/6_detail_place.VSS.rpt

report_stage 6_detail_place
save_stage 6_detail_place

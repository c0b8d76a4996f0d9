# Global routing

source flow/setup.tcl
source flow/clock.tcl
source flow/clock_budget.tcl
open_stage 7_clock_tree {slow fast}

# Route on gcells
foreach {layers adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $report_dir/8_global_route.congestion.rpt -verbose
report_wire_length -summary -global_route > $report_dir/8_global_route.wire.rpt

# Repair on the routed estimates, then route again
estimate_parasitics -global_routing
repair_design
repair_timing -setup -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose -report_file_name $report_dir/8_global_route.placement.rpt
global_route -congestion_report_file $report_dir/8_global_route.congestion.rpt -verbose

# Check antennas on the guides
# ASAP7's technology LEF has no antenna rules, so this finds nothing by construction.
check_antennas -report_file $report_dir/8_global_route.antenna.rpt

# Count the nets that cross the die's vertical centre line, by their guides
report_centre_crossings 8_global_route

report_clock_sinks 8_global_route {slow fast} $block_clock_budgets
report_stage 8_global_route global_routing
save_stage 8_global_route

# Global placement

source flow/setup.tcl
source flow/stitch.tcl
open_stage 4_scan
global_connect

# Place for timing
# Clock wires are priced as M5 (about 19 ohm/um), where the tree will run, in place of the
# kit's 51 ohm/um, which overstates the clock latency.
set_wire_rc -clock -layer M5
global_placement -timing_driven -density $place_density -random_seed $place_seed

# Stitch the chains by place and connect the lockup latches
stitch_scan_chains $scan_chain_heads $scan_column_width

# Buffer every port, the scan outputs behind their lockup latches too
# Each port that switches gets its own buffer, and a bank's outputs drive the band's wires.
buffer_ports -inputs -buffer_cell $input_port_cell
buffer_ports -outputs -buffer_cell $output_port_cell
global_connect

# Place again from where the cells stand, so that the latches find their places
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# Write the checks that the flow is held to
check_setup -verbose > $report_dir/5_global_place.check_setup.rpt
report_supply_pins 5_global_place

report_stage 5_global_place
save_stage 5_global_place

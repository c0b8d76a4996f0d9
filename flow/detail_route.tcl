# Detailed routing

source flow/setup.tcl
open_stage 8_global_route {slow fast}

# Route on the tracks
detailed_route -output_drc $report_dir/9_detail_route.drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_routing_layer \
    -droute_end_iter 64 -verbose 1
report_wire_length -summary -detailed_route > $report_dir/9_detail_route.wire.rpt

# Check antennas on the wires
check_antennas -report_file $report_dir/9_detail_route.antenna.rpt

save_stage 9_detail_route

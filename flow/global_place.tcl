# Global placement

source flow/setup.tcl
source flow/stitch.tcl
open_stage 4_scan
global_connect

# Place for timing
# Clock wires are priced as M5 (about 19 ohm/um), where the tree will run, in place of the
# kit's 51 ohm/um, which overstates the clock latency.
set_wire_rc -clock -layer M5

# Buffer the inputs before placing for timing
# Timing-driven placement puts repair buffers on port nets, which buffer_ports would then take
# as the port's buffer, and a later repair may take them out again. Buffered first, each input
# keeps a buffer of its own (mesh_in_dat_valid at the top had none).
buffer_ports -inputs -buffer_cell $input_port_cell

# Guide the units for the first placement, where the level sets guides
if {[info exists placement_guides]} {
    source flow/place_guides.tcl
    make_placement_guides $placement_units $placement_guides
}
global_placement -timing_driven -density $place_density -random_seed $place_seed
if {[info exists placement_guides]} { remove_placement_guides }

# Stitch the chains by place and connect the lockup latches
stitch_scan_chains $scan_chain_heads $scan_column_width

# Buffer the outputs, the scan outputs behind their lockup latches too
# Each port that switches gets its own buffer, and a bank's outputs drive the band's wires.
buffer_ports -outputs -buffer_cell $output_port_cell

# Buffer the inputs that buffer_ports passed over
# The scan inputs have no load until the chains are stitched.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set late_buffers 0
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clock_ports} { continue }
    set net [get_nets -quiet $name]
    if {$net eq ""} { continue }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] == 0} { continue }
    if {[llength $loads] == 1 && [get_property [get_lib_cells -of_objects [get_cells -of_objects $loads]] is_buffer]} {
        continue
    }
    insert_buffer -buffer_cell $input_port_cell -net $net
    puts "flow: input $name buffered after buffer_ports"
    incr late_buffers
}
puts "flow: $late_buffers input ports buffered after buffer_ports"
global_connect

# Hold each input's own buffer
# Timing-driven placement repairs the port nets too, and took out the buffer of rst_n, whose
# first load at the top is a gate, so that the port met logic directly. Each net from an input
# port to its buffer is kept as it is from here on. The scan inputs stay free, because the
# chains are stitched again along the clock tree's leaves.
set held_ports 0
foreach port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {$name in $clock_ports || [string match scan_in* $name]} { continue }
    set net [get_nets -quiet $name]
    if {$net eq ""} { continue }
    set_dont_touch $net
    incr held_ports
}
puts "flow: $held_ports input port nets held with their buffers"

# Place again from where the cells stand, so that the latches find their places
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed

# Write the checks that the flow is held to
check_setup -verbose > $report_dir/5_global_place.check_setup.rpt
report_supply_pins 5_global_place

report_stage 5_global_place
save_stage 5_global_place

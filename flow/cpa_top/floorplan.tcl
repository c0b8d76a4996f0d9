# Top floorplan

source flow/setup.tcl

# Read the netlist
read_views
read_verilog $build_dir/synth.v
link_design $level
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells

# Find the banks by master, in order of their names
set banks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $bank_master} { lappend banks [list [$inst getName] $inst] }
}
set banks [lsort -dictionary -index 0 $banks]
if {[llength $banks] != 2 * $bank_columns} { error "floorplan: [llength $banks] banks, not [expr {2 * $bank_columns}]" }
set bank_width [expr {[[[lindex $banks 0 1] getMaster] getWidth] / 1000.0}]
set bank_height [expr {[[[lindex $banks 0 1] getMaster] getHeight] / 1000.0}]

# Size the die from the banks, the channels and the band
set die_width [expr {$bank_columns * $bank_width + ($bank_columns - 1) * $channel_width}]
set die_height [expr {2 * $bank_height + $band_height}]
set band_low [expr {$bank_height + $band_gap}]
set band_high [expr {$die_height - $bank_height - $band_gap}]
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, banks [format %.3f $bank_width] x [format %.3f $bank_height] um"

# Make the die and the rows
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the banks, north row R0 and south row MX, so that all pins face the band
set index 0
foreach entry $banks {
    set column [expr {$index % $bank_columns}]
    set x [expr {$column * ($bank_width + $channel_width)}]
    if {$index < $bank_columns} {
        place_macro -macro_name [lindex $entry 0] -location [list $x [expr {$die_height - $bank_height}]] \
            -orientation $north_orientation -exact
    } else {
        place_macro -macro_name [lindex $entry 0] -location [list $x 0] -orientation $south_orientation -exact
    }
    [lindex $entry 1] setPlacementStatus FIRM
    incr index
}

# Cut the rows and place taps
# The halo across the banks is a whole channel wide, so the channels keep no rows and hold
# no logic. Along the band it is the gap that keeps cells clear of the banks' pins.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $channel_width -halo_width_y $band_gap

# Give each interface its edge
proc port_names {patterns} {
    set names {}
    foreach port [get_ports $patterns] { lappend names [get_name $port] }
    return $names
}
set channel_low [expr {$south_channel * ($bank_width + $channel_width) + $bank_width}]
set channel_high [expr {$channel_low + $channel_width}]
set_io_pin_constraint -pin_names [port_names $west_ports] -region left:$band_low-$band_high
set_io_pin_constraint -pin_names [port_names $east_ports] -region right:$band_low-$band_high
set_io_pin_constraint -pin_names [port_names $south_ports] -region bottom:$channel_low-$channel_high

# Place the clock pin in the middle of the south channel
set clock_x [expr {0.016 + 0.064 * round((($channel_low + $channel_high) / 2.0 - 0.016) / 0.064)}]
place_pin -pin_name clk -layer $clock_pin_layer -location [list $clock_x 0] -force_to_die_boundary

# Keep the south pins off the M7 straps that cross the channel
# The straps are centred on the offset and then every half pitch, VDD and VSS in turn.
set strap_exclusions {}
set reach [expr {$m7_strap_width / 2.0 + 0.25}]
for {set x $m7_strap_offset} {$x - $reach < $channel_high} {set x [expr {$x + $m7_strap_pitch / 2.0}]} {
    if {$x + $reach < $channel_low} continue
    lappend strap_exclusions -exclude bottom:[expr {$x - $reach}]-[expr {$x + $reach}]
}

# Place the other pins
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
    -exclude top:* \
    -exclude bottom:0-$channel_low -exclude bottom:$channel_high-$die_width {*}$strap_exclusions \
    -exclude left:0-$band_low -exclude left:$band_high-$die_height \
    -exclude right:0-$band_low -exclude right:$band_high-$die_height

# Report the macros and the utilization
report_macros 2_floorplan
report_design_area
save_stage 2_floorplan

# Tracker bank floorplan

source flow/setup.tcl

# Read the netlist
read_views
read_verilog $build_dir/synth.v
link_design $level
read_sdc $sdc_file
source $rc_script
set_dont_use $dont_use_cells

# Make the die, core and rows
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Find the SRAMs by master
set block [ord::get_db_block]
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
    }
    if {![llength $found]} { error "floorplan: no instance of $master_name" }
    return $found
}
set line_sram [lindex [instances_of $line_sram_master] 0]
set state_sram [lindex [instances_of $state_sram_master] 0]

# Snap a coordinate down to a grid
proc snap {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }

# Place the line-data SRAM in the north-east corner, pins facing west into the bank
set line_master [$line_sram getMaster]
set line_width [expr {[$line_master getWidth] / 1000.0}]
set line_height [expr {[$line_master getHeight] / 1000.0}]
set line_x [snap [expr {$die_width - $core_margin - $line_width}] 0.432]
set line_y [snap [expr {$die_height - $core_margin - $line_height}] 2.16]
place_macro -macro_name [$line_sram getName] -location [list $line_x $line_y] -orientation R0 -exact

# Place the state SRAM beside the tracker control, in the middle of the free area
set state_master [$state_sram getMaster]
set state_width [expr {[$state_master getWidth] / 1000.0}]
set state_height [expr {[$state_master getHeight] / 1000.0}]
set state_x [snap [expr {($line_x - $pin_strip_width) / 2.0}] 0.432]
set state_y [snap [expr {($die_height - $state_height) / 2.0}] 2.16]
place_macro -macro_name [$state_sram getName] -location [list $state_x $state_y] -orientation R0 -exact

# Keep logic out of the strip in front of the SRAMs' pin edges
# Every SRAM signal pin is on the west edge (M4), so global placement leaves that strip to
# the pin escapes. The blockage is soft, so that repair can still put the hold buffers of
# the SRAM inputs there.
foreach inst [list $line_sram $state_sram] {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] / 1000.0 - $pin_strip_width}]
    set x2 [expr {[$box xMin] / 1000.0}]
    set y1 [expr {[$box yMin] / 1000.0}]
    set y2 [expr {[$box yMax] / 1000.0}]
    create_blockage -region [list $x1 $y1 $x2 $y2] -soft
    $inst setPlacementStatus FIRM
}

# Cut the rows and place taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the clock pin at the middle of the band-facing edge
set clock_x [expr {0.012 + 0.048 * round(($die_width / 2.0 - 0.012) / 0.048)}]
place_pin -pin_name clk -layer $clock_pin_layer -location [list $clock_x 0] -force_to_die_boundary

# Place every other pin on the band-facing edge
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layers_vertical \
    -exclude top:* -exclude left:* -exclude right:* \
    -exclude bottom:[expr {$clock_x - $clock_pin_keepout}]-[expr {$clock_x + $clock_pin_keepout}] \
    -corner_avoidance 2.0

# Report the macros and the utilization
report_macros 2_floorplan
report_design_area
save_stage 2_floorplan

# Tracker bank power grid

source flow/setup.tcl
open_stage 2_floorplan

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Place the M6 straps symmetric about the horizontal centre line
# VDD and VSS alternate at half the pitch. With the centre of the first VDD strap at
# (core height - n * pitch) / 2 above the core, every strap's mirror image is a strap of
# the same net, so the supply pins of R0 and MX copies fall on the same tracks at the top.
set core_height [expr {$die_height - 2 * $core_margin}]
set strap_count [expr {int(floor(($core_height - $m6_strap_width) / $m6_strap_pitch))}]
set m6_strap_offset [expr {round(($core_height - $strap_count * $m6_strap_pitch) / 2.0 * 1000) / 1000.0}]
set m6_strap_spacing [expr {$m6_strap_pitch / 2.0 - $m6_strap_width}]
puts "pdn: $strap_count M6 strap pitches, first VDD centre [format %.3f $m6_strap_offset] um above the core"

# Build the core grid, with the M6 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset $m5_strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch \
    -spacing $m6_strap_spacing -offset $m6_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Join the SRAMs' M4 supply pins to the M5 straps
define_pdn_grid -name srams -macro -cells [list $line_sram_master $state_sram_master] \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# Check that each supply net is one piece
check_power_grid -net VDD -error_file $report_dir/3_pdn.VDD.rpt
check_power_grid -net VSS -error_file $report_dir/3_pdn.VSS.rpt
save_stage 3_pdn

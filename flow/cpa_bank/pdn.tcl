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

# Join the line SRAM's M4 supply pins to the core's M5 straps
define_pdn_grid -name line_sram -macro -cells $line_sram_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -voltage_domains CORE
add_pdn_connect -grid line_sram -layers {M4 M5}

# Cover the state SRAM with its own M5 straps
# Its supply pins are 6 um of thin M4, so one core strap and its two-cut via per pin gave
# 2% of drop. Straps at a short pitch, with one VDD and one VSS strap either side of
# the centre line, give every pin several vias close to its middle.
set state_sram [[ord::get_db] findMaster $state_sram_master]
set state_sram_width [expr {[$state_sram getWidth] / 1000.0}]
set state_strap_offset [expr {fmod($state_sram_width / 2.0 - $state_sram_strap_pitch / 4.0, $state_sram_strap_pitch)}]

# Build the state SRAM's grid without a halo
# The core straps stop at the halo of a grid that has straps of its own. With a halo they
# missed the rails of the rows next to the SRAM, so they run here up to its edge.
define_pdn_grid -name state_sram -macro -cells $state_sram_master -starts_with POWER \
    -halo {0 0 0 0} -voltage_domains CORE
add_pdn_stripe -grid state_sram -layer M5 -width $state_sram_strap_width \
    -pitch $state_sram_strap_pitch -offset [format %.3f $state_strap_offset]
add_pdn_connect -grid state_sram -layers {M4 M5}
add_pdn_connect -grid state_sram -layers {M5 M6}

pdngen

# Check that each supply net is one piece
check_power_grid -net VDD -error_file $report_dir/3_pdn.VDD.rpt
check_power_grid -net VSS -error_file $report_dir/3_pdn.VSS.rpt
save_stage 3_pdn

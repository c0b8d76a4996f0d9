# Tracker bank settings

# Floorplan
# The die is a whole number of 0.432 um columns and 2.16 um rows, so that site, M4 and M5
# tracks repeat at every placement of the bank at the top, in R0 and in MX.
set die_width 83.376
set die_height 66.96
set core_margin 1.08
set target_utilization 54.0
set line_sram_master fakeram7_64x256
set state_sram_master fakeregfile_32x46
set pin_strip_width 4.32
set macro_halo 1.08
set pin_layers_vertical {M3 M5}
set pin_layer_horizontal M4
set clock_pin_layer M5
set clock_pin_keepout 1.0
set tap_distance 25

# Power grid
set supply_pin_layer M6
set rail_width 0.018
set m5_strap_width 0.12
# Rows cut short beside an SRAM are fed from one end only, and a 5.4 um pitch left the
# SRAM clock buffer there 6 mV below its rail. At 2.7 um each net has a strap within one
# pitch of every row end.
set m5_strap_pitch 2.7
set m5_strap_offset 1.5
set m6_strap_width 0.288
set m6_strap_pitch 5.376
# State SRAM straps
# At 0.312 um the router's M4-to-M5 vias onto the SRAM's pins took the pins' full 0.096 um
# height, an even multiple of the M4 width that DRC refuses. At 0.12 um the via pads are
# 0.024 um tall, and the shorter pitch keeps the number of cuts on each pin.
set state_sram_strap_width 0.12
set state_sram_strap_pitch 0.432

# Routing layers
set signal_layers M2-M6
set clock_layers M4-M6
set top_routing_layer M6

# Global routing
# Each layer keeps a quarter of its capacity for the detailed router, as the kit's own flow does.
set routing_adjustments {M2-M6 0.25}

# Placement
set input_port_cell BUFx2_ASAP7_75t_L
set output_port_cell BUFx4f_ASAP7_75t_L
set place_density 0.70
set place_seed 1

# Scan
set scan_chains 2
set scan_chain_heads {scan_in[0] scan_in[1]}
set scan_column_width 10.0

# Clock tree
# The tree is priced as M5 wire, where it is routed, and built of BUFx12-class cells.
set clock_wire_layer M5
set clock_root_cell BUFx16f_ASAP7_75t_L
set clock_tree_cells {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set clock_max_skew 25
set macro_clock_cell BUFx12f_ASAP7_75t_L

# Hold repair
# The kit's delay cells (HB*xp67) give about three times the delay of BUFx2 in the same
# area, so they are freed for hold repair alone. The 5 ps margin covers the few picoseconds
# by which flat timing reads hold inside the bank worse than the bank alone.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_margin 5

# Fill
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

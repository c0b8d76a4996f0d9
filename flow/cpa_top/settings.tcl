# Coherence proxy agent top settings

# Floorplan
# Four bank columns with three channels, two bank rows and the band between them. The
# banks' own outline comes from their abstract; the band holds every row of the top.
set bank_master cpa_bank
set bank_columns 4
set channel_width 9.936
set band_height 103.68
set band_gap 1.08
set north_orientation R0
set south_orientation MX
set tap_distance 25

# Pins
# The mesh stop is on the west edge and the link layer on the east edge, both within the
# band. The register port, scan, reset and clock pins sit in the south row's central channel.
set west_ports {mesh_*}
set east_ports {link_*}
set south_ports {ahb_* scan_* rst_n}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set clock_pin_layer M7
set south_channel 1

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m5_strap_offset 1.5
set m6_strap_width 0.288
set m6_strap_pitch 5.376
set m6_strap_offset 1.5
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set m7_strap_offset 2.7
set m8_strap_width 1.6
set m8_strap_pitch 25.0
set m8_strap_offset 6.0
set m9_strap_width 1.6
set m9_strap_pitch 25.0
set m9_strap_offset 6.0
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set top_routing_layer M7

# Placement
set place_density 0.55
set place_seed 1

# Scan
set scan_chains 8
# Each top chain runs on from the tail of one bank's second chain, which the RTL feeds from
# that bank's first chain and scan_in.
set scan_chain_heads {}
for {set bank 0} {$bank < 8} {incr bank} { lappend scan_chain_heads "u_bank$bank/scan_out\[1\]" }
set scan_column_width 20.0

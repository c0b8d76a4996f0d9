# Coherence proxy agent top constraints
# Units are ps and fF.

# Mode from sign-off, functional by default
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} { set mode $::env(SIGNOFF_MODE) }
if {$mode eq "shift"} {
    set period 10000.0
} else {
    set period 1111.0
}

# Fabric clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable
# Hold scan_en at 0 in func, because the scan muxes then pass only functional data and the
# enable never switches in operation. Shift leaves it free, so that its paths to every scan
# flip-flop and clock gate are timed against the port budget, together with the chains.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Scan outputs
# In func the scan outputs come from lockup latches whose data only the next level's SI
# pins read, and scan_en = 0 shuts those, so their paths are not timed there. Shift times
# them in full.
# Before the chains are stitched the outputs are tied low and there is no path to except.
if {$mode eq "func" && [llength [get_cells -quiet scan_lockup_*]] > 0} {
    set_false_path -to [get_ports {scan_out[*]}]
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Mesh stop, west edge
# The stop's arbitration and route compute take 720 ps of the cycle on both sides.
set mesh_inputs [get_ports {mesh_in_*_valid mesh_in_*_hdr[*] mesh_in_dat_data[*] mesh_in_dat_tag[*] mesh_out_*_credit}]
set mesh_outputs [get_ports {mesh_in_*_credit mesh_out_*_valid mesh_out_*_hdr[*] mesh_out_dat_data[*] mesh_out_dat_tag[*]}]
set_input_delay {*}$outside -max 720 $mesh_inputs
set_input_delay {*}$outside -min 0 $mesh_inputs
set_output_delay {*}$outside -max 720 $mesh_outputs
set_output_delay {*}$outside -min 0 $mesh_outputs

# Link layer, east edge
set link_inputs [get_ports {link_rx_valid link_rx_flit[*] link_tx_credit[*]}]
set link_outputs [get_ports {link_rx_credit[*] link_tx_valid link_tx_flit[*]}]
set_input_delay {*}$outside -max 500 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 500 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Register port, scan and reset, south edge
set south_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_en scan_in[*] rst_n}]
set south_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[*]}]
set_input_delay {*}$outside -max 600 $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max 600 $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

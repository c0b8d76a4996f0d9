# Tracker bank constraints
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
# In func the scan outputs feed only SI pins of the next chain segment, which scan_en = 0
# shuts, so their lockup-latch paths are not timed there. Shift times them in full.
if {$mode eq "func"} {
    set_false_path -to [get_ports {scan_out[*]}]
}

# On-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# SRAMs
# Both SRAMs have a typical view only, so they get 10% in place of the 5% above.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_32x46}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x256 */fakeregfile_32x46}]

# Port drivers and loads
# The timing views leave the driver out, because the top times the real driver itself.
if {![info exists ::env(SDC_NO_DRIVER)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Port budgets
# Every bank port is registered beside its pin, and the top spends up to 70% of the
# period (778 ps) on the band crossing to or from any of the eight placements. The bank
# keeps the other 333 ps between its pin and the port register.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 778 [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max 778 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

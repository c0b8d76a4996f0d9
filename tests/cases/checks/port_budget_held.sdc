# Small bank constraints with every port bounded, and the input held by case analysis
create_clock -name clk -period 1111.0000 [get_ports {clk}]
set_case_analysis 0 [get_ports {data_in}]
set_input_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {bank_flop/CLK}] [get_ports {data_in}]
set_input_delay 778.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {bank_flop/CLK}] [get_ports {data_in}]
set_output_delay 0.0000 -clock [get_clocks {clk}] -min -add_delay -reference_pin [get_pins {bank_flop/CLK}] [get_ports {data_out}]
set_output_delay 778.0000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {bank_flop/CLK}] [get_ports {data_out}]

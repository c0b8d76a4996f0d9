# Tracker bank clock tree

source flow/setup.tcl
source flow/clock.tcl
source flow/stitch.tcl
open_stage 6_detail_place {slow fast}
set block [ord::get_db_block]

# Take the SRAM clock pins off the clock net
# The tree builder would give the SRAMs a macro tree of their own, which inserts apart from
# the registers. They are hung on the register tree once it stands.
set sram_clock_pins [macro_clock_pins]
foreach iterm $sram_clock_pins { $iterm disconnect }
puts "clock tree: [llength $sram_clock_pins] SRAM clock pins held back"

# Build the register tree
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_cell -buf_list $clock_tree_cells {*}[clock_tree_bound $clock_max_skew]

# Hang the SRAMs on the register tree
hang_on_tree $sram_clock_pins $macro_clock_cell 16

# Stitch the chains again along the leaves
restitch_scan_chains $scan_chain_heads $scan_column_width

# Time the ports from the built tree
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Repair the new nets, setup, then hold at both corners
repair_design
repair_timing -setup -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose -report_file_name $report_dir/7_clock_tree.placement.rpt

report_clock_sinks 7_clock_tree {slow fast}
report_stage 7_clock_tree
save_stage 7_clock_tree

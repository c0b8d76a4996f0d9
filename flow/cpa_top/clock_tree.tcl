# Top clock tree

source flow/setup.tcl
source flow/clock.tcl
source flow/stitch.tcl
source flow/clock_budget.tcl
open_stage 6_detail_place {slow fast}
set block [ord::get_db_block]
set die [$block getDieArea]

# Give a new clock buffer, placed at a point in um
proc clock_buffer {name master x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Give a new clock net, driven by a buffer
# Nets are named apart from their drivers, since a parasitics file that names a net and an
# instance alike loses the net's wires on reading.
proc clock_net {name driver} {
    set net [odb::dbNet_create [ord::get_db_block] clknet_$name]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    return $net
}

# Find each bank's column from the x of its clock pin
set bank_pin_x [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $bank_master} continue
    lassign [[$inst findITerm clk] getAvgXY] found x y
    dict set bank_pin_x [$inst getName] $x
}
set column_x [lsort -real -unique [lmap x [dict values $bank_pin_x] {expr {$x / 1000.0}}]]
if {[llength $column_x] != $bank_columns} { error "clock tree: bank clock pins in [llength $column_x] columns" }
set bank_column [dict map {name x} $bank_pin_x { lsearch -real $column_x [expr {$x / 1000.0}] }]

# Place the H-tree on the band's centre line
# The trunk runs from the clock port in the south row's central channel, which has no rows,
# to the root at the middle of the band. The root feeds a west and an east branch, and each
# branch two column taps, each in line with the clock pins of a north and a south bank.
set band_y [expr {([$die yMin] + [$die yMax]) / 2000.0}]
set centre_x [expr {([$die xMin] + [$die xMax]) / 2000.0}]
set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]
set root [clock_buffer clk_root $htree_cell $centre_x $band_y]
[$root findITerm A] connect $clock_net
set root_net [clock_net root $root]
set taps {}
set tap_nets {}
foreach side {west east} first {0 2} {
    set branch_x [expr {([lindex $column_x $first] + [lindex $column_x [expr {$first + 1}]]) / 2.0}]
    set branch [clock_buffer clk_$side $htree_cell $branch_x $band_y]
    [$branch findITerm A] connect $root_net
    set branch_net [clock_net $side $branch]
    foreach column [list $first [expr {$first + 1}]] {
        set tap [clock_buffer clk_column_$column $htree_cell [lindex $column_x $column] $band_y]
        [$tap findITerm A] connect $branch_net
        lappend taps $tap
        lappend tap_nets [clock_net column_$column $tap]
    }
}
puts "clock tree: taps at x [join [lmap x $column_x {format %.1f $x}] {, }] um, y [format %.1f $band_y] um"

# Move every sink to the tap of its column
# Banks go by their own column, and the top's flops, latches and clock gates by the nearest
# tap. The column of each sink, and of the registers behind each clock gate, is kept for
# the balance below.
set sink_column [dict create]
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[dict exists $bank_column [$inst getName]]} {
        set column [dict get $bank_column [$inst getName]]
    } else {
        lassign [$inst getLocation] x y
        set x [expr {$x / 1000.0}]
        set column 0
        for {set index 1} {$index < $bank_columns} {incr index} {
            if {abs($x - [lindex $column_x $index]) < abs($x - [lindex $column_x $column])} { set column $index }
        }
    }
    $iterm disconnect
    $iterm connect [lindex $tap_nets $column]
    dict set sink_column [$inst getName] $column
    set gated [$inst findITerm GCLK]
    if {$gated ne "NULL" && [$gated getNet] ne "NULL"} {
        foreach behind [[$gated getNet] getITerms] { dict set sink_column [[$behind getInst] getName] $column }
    }
}
detailed_placement

# Build a tree below each tap
# The tree builder balances gated branches only inside one clock's own tree, so the taps
# are made the sources of the clock while the trees are built. The banks' own latency comes
# from their timing views, so their pins are clocked that much early.
set clock_period [get_property [get_clocks clk] period]
create_clock -name clk -period $clock_period [get_pins -of_objects $taps -filter "direction == output"]
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_tree_cells {*}[clock_tree_bound $clock_max_skew]

# Time from the clock port again
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give the latency of each sink at the slow corner, by column, banks apart
# A bank counts as its pin's latency plus its budget.
proc sink_latencies {} {
    global sink_column bank_column bank_clock_budget
    set top [dict create]
    set banks [dict create]
    foreach pin [all_registers -clock_pins -rise_clock clk] {
        set name [get_name [get_cells -of_objects $pin]]
        if {[dict exists $bank_column $name] || ![dict exists $sink_column $name]} continue
        set time [clock_latency $pin slow]
        if {$time ne ""} { dict lappend top [dict get $sink_column $name] $time }
    }
    foreach name [dict keys $bank_column] {
        dict set banks $name [expr {[clock_latency [get_pins $name/clk] slow] + $bank_clock_budget(slow)}]
    }
    return [list $top $banks]
}

# Give the mean of a list
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# Put a delay buffer in front of a clock pin, fed from the pin's own net
proc delay_clock_pin {iterm} {
    global clock_delay_cell delay_index
    set inst [$iterm getInst]
    lassign [$iterm getAvgXY] found x y
    if {!$found} { lassign [$inst getLocation] x y }
    set delay [clock_buffer clk_delay_$delay_index $clock_delay_cell [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    set feed [$iterm getNet]
    $iterm disconnect
    [$delay findITerm A] connect $feed
    $iterm connect [clock_net delay_$delay_index $delay]
    incr delay_index
    estimate_parasitics -placement
}
set delay_index 0

# Align each bank with the top's flops of its column
# A column's tree clocks its banks early by the latency that their timing view gives, which
# counts the bank's latest sink, so a bank comes early against the top's flops beside it.
# Each early bank gets delay buffers in front of its clock pin until it is within half a
# buffer of the mean of its column's flops.
lassign [sink_latencies] top_times bank_times
foreach bank [lsort [dict keys $bank_column]] {
    set column [dict get $bank_column $bank]
    if {![dict exists $top_times $column]} continue
    set target [mean [dict get $top_times $column]]
    set pin [[$block findInst $bank] findITerm clk]
    set added 0
    while {1} {
        set time [expr {[clock_latency [get_pins $bank/clk] slow] + $bank_clock_budget(slow)}]
        if {$target - $time < $clock_balance_step / 2.0} break
        delay_clock_pin $pin
        incr added
    }
    puts [format "clock tree: %s at %.1f ps against its column's %.1f ps, %d delay buffers" $bank $time $target $added]
}

# Balance the columns with delay buffers ahead of the early taps
# Each column's tree is balanced alone, so their depths differ. A tap whose column comes
# early gets buffers between its branch and its input until it is within half a buffer's
# delay of the latest column. Every sink of a column moves with its tap.
lassign [sink_latencies] top_times bank_times
set offsets {}
set means {}
for {set column 0} {$column < $bank_columns} {incr column} {
    set times [expr {[dict exists $top_times $column] ? [dict get $top_times $column] : {}}]
    dict for {bank time} $bank_times {
        if {[dict get $bank_column $bank] == $column} { lappend times $time }
    }
    set tap_time [clock_latency [get_pins clk_column_$column/Y] slow]
    lappend offsets [expr {[mean $times] - $tap_time}]
    lappend means [mean $times]
}
set target [tcl::mathfunc::max {*}$means]
puts "clock tree: column means [join [lmap value $means {format %.1f $value}] {, }] ps at the slow corner"
for {set column 0} {$column < $bank_columns} {incr column} {
    set tap [$block findInst clk_column_$column]
    while {1} {
        set mean [expr {[clock_latency [get_pins clk_column_$column/Y] slow] + [lindex $offsets $column]}]
        if {$target - $mean < $clock_balance_step / 2.0} break
        delay_clock_pin [$tap findITerm A]
    }
    puts [format "clock tree: column %d at %.1f ps" $column $mean]
}
puts "clock tree: $delay_index delay buffers in all"
detailed_placement

# Stitch the chains again along the leaves
restitch_scan_chains $scan_chain_heads $scan_column_width

# Keep the H-tree as built
set_dont_touch [get_cells {clk_root clk_west clk_east clk_column_* clk_delay_*}]

# Repair the new nets, setup, then hold at both corners
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $hold_cells
detailed_placement
check_placement -verbose -report_file_name $report_dir/7_clock_tree.placement.rpt

report_clock_sinks 7_clock_tree {slow fast} $block_clock_budgets
report_stage 7_clock_tree
save_stage 7_clock_tree

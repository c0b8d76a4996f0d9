# Scan chain stitching by placement

# Give a pin's net, making one if the pin has none
proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Give the net at the head of a chain, a port or a pin of a block, making one if it has none
proc chain_head_net {head} {
    set block [ord::get_db_block]
    if {[regexp {^(.+)/([^/]+)$} $head -> inst_name pin_name]} {
        set term [[$block findInst $inst_name] findITerm $pin_name]
    } else {
        set term [$block findBTerm $head]
    }
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [string map {/ _} $head]_chain]
        $term connect $net
    }
    return $net
}

# Remove a constant driver (a tie cell, or buffers behind one) and any loads it leaves idle
proc remove_constant_driver {inst} {
    set master_name [[$inst getMaster] getName]
    if {[string match TIE* $master_name]} {
        odb::dbInst_destroy $inst
        return
    }
    if {![string match BUF* $master_name]} {
        error "stitch: [$inst getName] ($master_name) drives a scan output, not a tie cell"
    }
    set input_net [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$input_net eq "NULL" || [llength [$input_net getITerms]] != 1} return
    set source [[lindex [$input_net getITerms] 0] getInst]
    odb::dbNet_destroy $input_net
    remove_constant_driver $source
}

# Free a scan output port from the constant that the RTL tied it to
proc free_port_net {port_name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port_name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port_name]
        $bterm connect $net
        return $net
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { remove_constant_driver [$iterm getInst] }
    }
    if {[llength [$net getITerms]] > 0} {
        error "stitch: $port_name still has loads inside the block"
    }
    return $net
}

# Stitch every scan flop into chains of equal length, ordered by place
# Flops are walked column by column, up one column and down the next, and the walk is cut
# into equal parts, one per chain. A chain starts at its head (a scan input, or the tail
# of a bank's chains at the top) and ends on a lockup latch, open while the clock is low,
# at its scan output, so that the next level can capture it on the same clock edge.
proc stitch_scan_chains {heads column_width} {
    set chain_count [llength $heads]
    set block [ord::get_db_block]
    set db [ord::get_db]
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set column [expr {int($x / ($column_width * 1000))}]
        set key [expr {$column % 2 ? -$y : $y}]
        lappend flops [list $column $key [$inst getName] $inst]
    }
    set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]
    set total [llength $flops]
    if {$total < $chain_count} { error "stitch: $total scan flops for $chain_count chains" }

    set clock_net [[$block findBTerm clk] getNet]
    set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set stop [expr {($chain + 1) * $total / $chain_count}]
        set previous [chain_head_net [lindex $heads $chain]]
        for {set index $start} {$index < $stop} {incr index} {
            set inst [lindex $flops $index 3]
            set scan_in [$inst findITerm SI]
            $scan_in disconnect
            $scan_in connect $previous
            set previous [net_of [$inst findITerm QN] [$inst getName]_scan_out]
        }
        set last [lindex $flops [expr {$stop - 1}] 3]
        set latch [odb::dbInst_create $block $latch_master scan_lockup_$chain]
        $latch setLocation {*}[$last getLocation]
        [$latch findITerm CLK] connect $clock_net
        [$latch findITerm D] connect $previous
        [$latch findITerm Q] connect [free_port_net "scan_out\[$chain\]"]
        puts "stitch: chain $chain has [expr {$stop - $start}] flops"
        set start $stop
    }
}

# Stitch the chains again, in the order of the clock tree's leaves
# Once the tree stands, neighbours on a chain that hang on different leaves see the skew
# between them, and each such scan path needs hold buffers. The flops are therefore taken
# leaf by leaf, the leaves in the order of the column walk above, and each leaf's flops in
# that order too. The chains keep their heads, their lengths and their lockup latches.
proc restitch_scan_chains {heads column_width} {
    set chain_count [llength $heads]
    set block [ord::get_db_block]
    set leaves [dict create]
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        lassign [$inst getLocation] x y
        set column [expr {int($x / ($column_width * 1000))}]
        set key [expr {$column % 2 ? -$y : $y}]
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] [list $column $key [$inst getName] $inst]
    }

    # Order the leaves by their first flop, then the flops within each leaf
    set groups {}
    dict for {leaf flops} $leaves {
        set flops [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $flops]]]
        lappend groups [list {*}[lrange [lindex $flops 0] 0 2] $flops]
    }
    set flops {}
    foreach group [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $groups]]] {
        lappend flops {*}[lindex $group 3]
    }
    set total [llength $flops]

    # Take the scan inputs and the latches off their nets, then connect them in the new order
    foreach entry $flops { [[lindex $entry 3] findITerm SI] disconnect }
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set stop [expr {($chain + 1) * $total / $chain_count}]
        set previous [chain_head_net [lindex $heads $chain]]
        for {set index $start} {$index < $stop} {incr index} {
            set inst [lindex $flops $index 3]
            [$inst findITerm SI] connect $previous
            set previous [net_of [$inst findITerm QN] [$inst getName]_scan_out]
        }
        set latch [$block findInst scan_lockup_$chain]
        [$latch findITerm D] disconnect
        [$latch findITerm D] connect $previous
        puts "stitch: chain $chain has [expr {$stop - $start}] flops on [llength [lsort -unique [lmap entry [lrange $flops $start [expr {$stop - 1}]] {[[[lindex $entry 3] findITerm CLK] getNet] getName}]]] leaves"
        set start $stop
    }
    remove_idle_buffers
}

# Remove buffers that drive nothing, and those left idle behind them
proc remove_idle_buffers {} {
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach inst [[ord::get_db_block] getInsts] {
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            set net [[$inst findITerm Y] getNet]
            if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
            odb::dbInst_destroy $inst
            if {$net ne "NULL"} { odb::dbNet_destroy $net }
            incr removed
            set changed 1
        }
    }
    puts "stitch: removed $removed idle buffers"
}

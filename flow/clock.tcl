# Clock tree procedures

# Give the clock pins of every macro that the clock port reaches directly
proc macro_clock_pins {} {
    set block [ord::get_db_block]
    set clock_net [[$block findBTerm clk] getNet]
    set pins {}
    foreach iterm [$clock_net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} { lappend pins $iterm }
    }
    return $pins
}

# Tell whether a net is reached from the clock port through buffers and inverters alone
proc is_ungated {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} { return 1 }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm }
        }
        if {$driver eq ""} { return 0 }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} { return 0 }
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} { return 0 }
    }
    return 0
}

# Give the latency of a clock pin at a corner, the mean of its early and late rising arrival
proc clock_latency {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
    return [expr {($early + $late) / 2.0}]
}

# Give the mean latency of the flops at a corner
proc mean_flop_latency {corner} {
    set times {}
    foreach pin [all_registers -clock_pins -rise_clock clk] {
        if {[get_property [get_cells -of_objects $pin] is_macro]} continue
        set time [clock_latency $pin $corner]
        if {$time ne ""} { lappend times $time }
    }
    return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# Hang macro clock pins on the register tree, one new buffer for each macro
# The buffer stands at the macro's clock pin and is fed from the ungated tree net, among the
# nearest ones, that brings the pin closest to the flops' mean latency at the slow corner.
# A macro clock pin (25 fF on the SRAMs) would slow a shared leaf too much.
proc hang_on_tree {iterms cell candidates} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $cell]
    set groups [dict create]
    foreach iterm $iterms { dict lappend groups [[$iterm getInst] getName] $iterm }

    # List the ungated nets of the tree by the place of their driver
    set tree_nets {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || ![is_ungated $net]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { lappend tree_nets [list $net {*}[[$iterm getInst] getLocation]] }
        }
    }

    estimate_parasitics -placement
    set target [mean_flop_latency slow]
    set index 0
    dict for {name pins} $groups {
        set inst [[lindex $pins 0] getInst]
        lassign [[lindex $pins 0] getAvgXY] found x y
        if {!$found} { lassign [$inst getLocation] x y }
        set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
        set net [odb::dbNet_create $block clknet_macro_$index]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach iterm $pins { $iterm connect $net }
        $buffer setLocation [expr {int($x)}] [expr {int($y)}]
        $buffer setPlacementStatus PLACED

        # Try the nearest tree nets and keep the best
        set ranked [lsort -integer -index 0 [lmap entry $tree_nets {
            list [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}] [lindex $entry 0]
        }]]
        set probe [get_pins [$inst getName]/[[[lindex $pins 0] getMTerm] getName]]
        set best ""
        foreach entry [lrange $ranked 0 [expr {$candidates - 1}]] {
            set feed [lindex $entry 1]
            [$buffer findITerm A] connect $feed
            estimate_parasitics -placement
            set latency [clock_latency $probe slow]
            if {$best eq "" || abs($latency - $target) < $best_gap} {
                set best $feed
                set best_gap [expr {abs($latency - $target)}]
                set best_latency $latency
            }
            [$buffer findITerm A] disconnect
        }
        [$buffer findITerm A] connect $best
        puts [format "clock tree: %s on %s, fed from %s, %.1f ps against a mean of %.1f ps" \
            $name [$buffer getName] [$best getName] $best_latency $target]
        incr index
    }
}

# Report the clock latency of every register and macro clock pin, corner by corner
# Each pin counts with the mean of its early and late arrival of the rising edge. A hardened
# block's clock pin counts with its budget added, which is its own tree's latency, given as
# a dict of master and then corner. The summary gives the least, the largest and the mean
# latency, and the skew between them.
proc report_clock_sinks {stage corners {inside {}}} {
    global report_dir
    set pins [all_registers -clock_pins -rise_clock clk]
    set report [open $report_dir/$stage.clock.rpt w]
    puts $report "corner sinks min_ps max_ps mean_ps skew_ps"
    foreach corner $corners {
        set times {}
        foreach pin $pins {
            set time [clock_latency $pin $corner]
            if {$time eq ""} continue
            set master [get_property [get_cells -of_objects $pin] ref_name]
            if {[dict exists $inside $master]} {
                set time [expr {$time + [dict get $inside $master $corner]}]
            }
            lappend times $time
        }
        if {![llength $times]} { error "clock tree: no clock arrival at $corner" }
        set least [tcl::mathfunc::min {*}$times]
        set most [tcl::mathfunc::max {*}$times]
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        set line [format "%s %d %.1f %.1f %.1f %.1f" $corner [llength $times] $least $most $mean [expr {$most - $least}]]
        puts $report $line
        puts "clock tree: $line"
    }
    close $report
}

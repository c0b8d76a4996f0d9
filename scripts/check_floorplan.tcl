# Floorplan and scan check

# Read the level, the layout and the stage to hold it to
set level $::env(CHECK_LEVEL)
set def_file $::env(CHECK_DEF)
set stage $::env(CHECK_STAGE)
source flow/kit.tcl
source flow/$level/settings.tcl
set faults 0
set checks 0
puts "check: $level $stage from $def_file"

# Count a result
proc judge {ok text} {
    global faults checks
    incr checks
    if {$ok} {
        puts "  pass  $text"
    } else {
        puts "  FAIL  $text"
        incr faults
    }
}

# Read the views and the layout
read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
if {$level eq "cpa_top"} { read_lef build/cpa_bank/abstract/cpa_bank.lef }
read_def $def_file
set block [ord::get_db_block]
set units [$block getDefUnits]
set die [$block getDieArea]
set die_x1 [$die xMin]
set die_y1 [$die yMin]
set die_x2 [$die xMax]
set die_y2 [$die yMax]

# Sort the instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ne "CORE_WELLTAP"} {
        lappend cells $inst
    }
}

# Give a box in um
proc box_um {box} {
    global units
    return [list [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
                 [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}

# Give the overlap area of two boxes in um2
proc overlap {a b} {
    set width [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
    set height [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
    if {$width <= 0 || $height <= 0} { return 0.0 }
    return [expr {$width * $height}]
}

# Grow a box on every side
proc grow {box margin} {
    lassign $box x1 y1 x2 y2
    return [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}

# Read the specification's routing layers
proc limit_layer {key} {
    global level
    set channel [open signoff/$level.limits.toml]
    set text [read $channel]
    close $channel
    if {![regexp "\n$key = \"(M\[0-9\])\"" $text -> layer]} { error "check: no $key in signoff/$level.limits.toml" }
    return $layer
}
proc layer_number {name} { string range $name 1 end }

set core [box_um [$block getCoreArea]]
set macro_boxes {}
foreach inst $macros { lappend macro_boxes [box_um [$inst getBBox]] }

# Utilization
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
}
set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
set free_area $core_area
if {$level eq "cpa_bank"} {
    foreach box $macro_boxes { set free_area [expr {$free_area - [overlap [grow $box $macro_halo] $core]}] }
} else {
    set free_area 0.0
    foreach row [$block getRows] { set free_area [expr {$free_area + [overlap [box_um [$row getBBox]] $core]}] }
}
set utilization [expr {100.0 * $cell_area / $free_area}]
puts [format "  note  standard-cell utilization %.1f%% (%.0f of %.0f um2)" $utilization $cell_area $free_area]
if {$level eq "cpa_bank" && $stage eq "floorplan"} {
    judge [expr {abs($utilization - $target_utilization) <= 2.0}] \
        [format "utilization %.1f%% within 2 points of %.1f%%" $utilization $target_utilization]
}

# Keep-outs
set rows_clear 1
foreach row [$block getRows] {
    set row_box [box_um [$row getBBox]]
    foreach box $macro_boxes {
        set margin [expr {$level eq "cpa_bank" ? $macro_halo : $band_gap}]
        if {[overlap $row_box [grow $box [expr {$margin - 0.001}]]] > 0} { set rows_clear 0 }
    }
}
judge $rows_clear "no row within the halo of a macro"
if {$level eq "cpa_bank"} {
    foreach inst $macros {
        lassign [box_um [$inst getBBox]] x1 y1 x2 y2
        set strip [list [expr {$x1 - $pin_strip_width + 0.01}] [expr {$y1 + 0.01}] [expr {$x1 - 0.01}] [expr {$y2 - 0.01}]]
        set covered 0
        foreach blockage [$block getBlockages] {
            set blockage_box [box_um [$blockage getBBox]]
            if {[overlap $strip $blockage_box] >= 0.99 * [overlap $strip $strip]} { set covered 1 }
        }
        judge $covered "placement blockage in front of the pins of [$inst getName]"
    }
} else {
    set channels_clear 1
    foreach row [$block getRows] {
        set row_box [box_um [$row getBBox]]
        foreach a $macro_boxes {
            foreach b $macro_boxes {
                if {abs([lindex $a 1] - [lindex $b 1]) > 0.001 || [lindex $b 0] <= [lindex $a 2]} continue
                set channel [list [lindex $a 2] [lindex $a 1] [lindex $b 0] [lindex $a 3]]
                if {[overlap $row_box $channel] > 0} { set channels_clear 0 }
            }
        }
    }
    judge $channels_clear "no row in a channel between banks"
}

# Macro orientation
if {$level eq "cpa_bank"} {
    foreach inst $macros {
        set name [[$inst getMaster] getName]
        judge [expr {[$inst getOrient] eq "R0"}] "$name [$inst getName] in R0, pins facing west into the bank"
        if {$name eq $line_sram_master} {
            lassign [box_um [$inst getBBox]] x1 y1 x2 y2
            set reach [expr {$core_margin + 4.32}]
            set corner_ok [expr {$x2 >= $die_x2 / double($units) - $reach && $y2 >= $die_y2 / double($units) - $reach}]
            judge $corner_ok "$name in the north-east corner, away from the pin edge"
        }
    }
    judge [expr {[llength $macros] == 2}] "two SRAMs in the bank"
} else {
    set bank_count 0
    set middle [expr {($die_y1 + $die_y2) / 2.0}]
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne $bank_master} continue
        incr bank_count
        regexp {([0-9]+)$} [$inst getName] -> number
        set north [expr {$number < $bank_columns}]
        set centre [expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2.0}]
        set want [expr {$north ? $north_orientation : $south_orientation}]
        set row_ok [expr {$north ? $centre > $middle : $centre < $middle}]
        judge [expr {[$inst getOrient] eq $want && $row_ok}] "[$inst getName] in the [expr {$north ? "north" : "south"}] row, $want"
    }
    judge [expr {$bank_count == 2 * $bank_columns}] "[expr {2 * $bank_columns}] banks placed"
    set gaps {}
    foreach a $macro_boxes {
        foreach b $macro_boxes {
            set gap [expr {[lindex $b 0] - [lindex $a 2]}]
            if {$gap > 0 && abs([lindex $a 1] - [lindex $b 1]) < 0.001} { lappend gaps $gap }
        }
    }
    set widest [expr {[llength $gaps] ? [tcl::mathfunc::min {*}$gaps] : 0}]
    judge [expr {[llength $gaps] && $widest <= 12.0}] [format "channels between neighbouring banks at most 12 um (%.3f um)" $widest]
}

# Pin sides
set signal_top 0
set pin_faults {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set signal_top [expr {max($signal_top, [layer_number $layer])}]
            lassign [box_um $box] x1 y1 x2 y2
            set x [expr {($x1 + $x2) / 2.0}]
            set y [expr {($y1 + $y2) / 2.0}]
            set width [expr {$die_x2 / double($units)}]
            set height [expr {$die_y2 / double($units)}]
            if {$level eq "cpa_bank"} {
                set ok [expr {$y1 <= 0.001}]
                if {$name eq "clk"} { set ok [expr {$ok && abs($x - $width / 2.0) <= $clock_pin_keepout}] }
            } else {
                set bank_height [expr {[lindex $macro_boxes 0 3] - [lindex $macro_boxes 0 1]}]
                set bank_width [expr {[lindex $macro_boxes 0 2] - [lindex $macro_boxes 0 0]}]
                set channel_low [expr {$south_channel * ($bank_width + $channel_width) + $bank_width}]
                set in_band [expr {$y > $bank_height && $y < $height - $bank_height}]
                if {[string match mesh_* $name]} {
                    set ok [expr {$x1 <= 0.001 && $in_band}]
                } elseif {[string match link_* $name]} {
                    set ok [expr {$x2 >= $width - 0.001 && $in_band}]
                } else {
                    set ok [expr {$y1 <= 0.001 && $x > $channel_low && $x < $channel_low + $channel_width}]
                }
            }
            if {!$ok} { lappend pin_faults $name }
        }
    }
}
judge [expr {![llength $pin_faults]}] "every pin on its edge[expr {[llength $pin_faults] ? ": [lrange $pin_faults 0 9] ..." : ""}]"

# Supply pins of the bank
if {$level eq "cpa_bank"} {
    set straps {}
    set strap_layers {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach box [$bpin getBoxes] {
                    lappend strap_layers [[$box getTechLayer] getName]
                    lappend straps [list [$net getName] [$box yMin] [$box yMax]]
                }
            }
        }
    }
    judge [expr {[llength $straps] && [lsort -unique $strap_layers] eq $supply_pin_layer}] "supply pins only on $supply_pin_layer"
    set symmetric [llength $straps]
    foreach strap $straps {
        lassign $strap net low high
        set mirror [list $net [expr {$die_y2 - $high}] [expr {$die_y2 - $low}]]
        if {$mirror ni $straps} { set symmetric 0 }
    }
    judge $symmetric "supply pins symmetric about the horizontal centre line"
}

# Routing layers
set limit [layer_number [limit_layer top_layer]]
set flow_top [layer_number [lindex [split $signal_layers -] 1]]
judge [expr {$flow_top <= $limit && [layer_number $top_routing_layer] <= $limit}] "flow routes signals up to M$flow_top, the specification allows M$limit"
judge [expr {$signal_top <= $limit}] "signal pins up to M$signal_top"
set supply_top 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set supply_top [expr {max($supply_top, [layer_number [[$box getTechLayer] getName]])}]
        }
    }
}
set supply_limit [layer_number [limit_layer top_supply_layer]]
judge [expr {$supply_top <= $supply_limit}] "supply wires up to M$supply_top, the specification allows M$supply_limit"

# Scan flops and chains
if {$stage eq "placed"} {
    set plain {}
    set scan_flops {}
    foreach inst $cells {
        set name [[$inst getMaster] getName]
        if {[string match SDF* $name]} {
            lappend scan_flops $inst
        } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $name] && ![string match DLL* $name]} {
            lappend plain [$inst getName]
        }
    }
    judge [expr {![llength $plain] && [llength $scan_flops]}] \
        "every flop a scan flop ([llength $scan_flops] scan, [llength $plain] plain[expr {[llength $plain] ? ": [lrange $plain 0 4]" : ""}])"

    # Follow a net through buffers and inverters to a port
    proc reaches_port {net port} {
        if {$net eq "NULL"} { return 0 }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} { return 1 }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} $master]} {
                if {[reaches_port [[$inst findITerm Y] getNet] $port]} { return 1 }
            }
        }
        return 0
    }

    # Give the net at the head of a chain: a port, or a pin of a block
    proc chain_head {chain} {
        global scan_chain_heads
        set block [ord::get_db_block]
        set head [lindex $scan_chain_heads $chain]
        if {[regexp {^(.+)/([^/]+)$} $head -> inst_name pin_name]} {
            set inst [$block findInst $inst_name]
            set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
        } else {
            set term [$block findBTerm $head]
        }
        return [expr {$term eq "NULL" ? "NULL" : [$term getNet]}]
    }

    # Find the scan-path loads of a net, through buffers and inverters
    proc scan_loads {net} {
        set found {}
        if {$net eq "NULL"} { return $found }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {([string match SDF* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
                lappend found $inst
            } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A"} {
                lappend found {*}[scan_loads [[$inst findITerm Y] getNet]]
            }
        }
        return $found
    }

    # Walk each chain from its head to its scan output
    set seen {}
    set lengths {}
    set chain_faults {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set length 0
        set ended 0
        lassign [chain_head $chain] net
        while {$net ne "NULL" && $length <= [llength $scan_flops]} {
            set loads [scan_loads $net]
            if {[llength $loads] != 1} {
                lappend chain_faults "chain $chain forks or stops after $length flops"
                break
            }
            set inst [lindex $loads 0]
            if {[string match DLL* [[$inst getMaster] getName]]} {
                set ended [reaches_port [[$inst findITerm Q] getNet] "scan_out\[$chain\]"]
                break
            }
            if {[dict exists $seen [$inst getName]]} {
                lappend chain_faults "chain $chain meets [$inst getName] again"
                break
            }
            dict set seen [$inst getName] $chain
            incr length
            set net [[$inst findITerm QN] getNet]
        }
        if {!$ended} { lappend chain_faults "chain $chain does not end on a lockup latch at scan_out\[$chain\]" }
        lappend lengths $length
    }
    judge [expr {![llength $chain_faults]}] "each of $scan_chains chains ends on a lockup latch at its scan output[expr {[llength $chain_faults] ? ": [lrange $chain_faults 0 3]" : ""}]"
    judge [expr {[dict size $seen] == [llength $scan_flops]}] "every scan flop on a chain ([dict size $seen] of [llength $scan_flops])"
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    judge [expr {$longest > 0 && $longest <= 1.1 * $shortest}] "chains balanced within 10% ($shortest to $longest flops)"
}

puts "check: $checks checks, $faults failed"
if {$faults} { exit 1 }

# Stage set-up

set level $::env(LEVEL)
set build_dir build/$level
set report_dir $build_dir/reports
set sdc_file constraints/$level.sdc
file mkdir $report_dir
source flow/kit.tcl
source flow/$level/settings.tcl

# Hardened blocks of this level, with their abstracts
set block_lefs {}
if {[info exists ::env(BLOCK_VIEWS)]} {
    foreach block $::env(BLOCK_VIEWS) { lappend block_lefs build/$block/abstract/$block.lef }
}

# Read the physical views and the corners, the slow one unless named
# With more than one corner, each library is read for its own corner only.
proc read_views {{corners slow}} {
    global tech_lef cell_lefs sram_lefs block_lefs cell_libs sram_libs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $sram_lefs $block_lefs] { read_lef $lef }
    set block_libs {}
    if {[info exists ::env(BLOCK_VIEWS)]} { set block_libs $::env(BLOCK_VIEWS) }
    if {[llength $corners] == 1} {
        foreach lib [concat $cell_libs($corners) $sram_libs] { read_liberty $lib }
        foreach block $block_libs { read_liberty build/$block/abstract/${block}_$corners.lib }
        return
    }
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat $cell_libs($corner) $sram_libs] { read_liberty -corner $corner $lib }
        foreach block $block_libs { read_liberty -corner $corner build/$block/abstract/${block}_$corner.lib }
    }
}

# Give the options that bound the skew a clock tree may spend on timing
# The router's own settings replace this where its tree builder takes such a bound.
proc clock_tree_bound {skew} { return {} }

# Open a checkpoint with its constraints
# Stages from the clock tree on (7 and up) time the ports from the built tree, so the SDC
# is read with ::clock_tree_built set and the clocks propagated.
proc open_stage {stage {corners slow}} {
    global build_dir sdc_file rc_script dont_use_cells signal_layers clock_layers
    read_views $corners
    read_db $build_dir/$stage.odb
    if {[info exists ::env(PNR_SETTINGS)]} { source $::env(PNR_SETTINGS) }
    regexp {^([0-9]+)_} $stage -> number
    set ::clock_tree_built [expr {$number >= 7}]
    read_sdc $sdc_file
    if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
    source $rc_script
    set_dont_use $dont_use_cells
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Write a checkpoint as a database, a DEF and a netlist
proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
    write_verilog $build_dir/$stage.v
    puts "flow: wrote $build_dir/$stage.odb, .def and .v"
}

# Report timing and size after a step
# Parasitics come from the placement unless the step names another source (global_routing),
# or none when the caller has read them already. With the clock tree built, hold is reported too.
proc report_stage {stage {parasitics placement}} {
    global report_dir
    if {$parasitics ne "none"} { estimate_parasitics -$parasitics }
    set report $report_dir/$stage.timing.rpt
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $report
    report_tns >> $report
    report_wns >> $report
    report_design_area >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$stage.electrical.rpt
    if {$::clock_tree_built} {
        report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded \
            > $report_dir/$stage.hold.rpt
    }

    set block [ord::get_db_block]
    set cells 0
    set sequential 0
    set scan 0
    set gates 0
    set slvt 0
    set area 0.0
    set hold_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} continue
        set name [$master getName]
        if {[string match FILLER* $name] || [string match DECAP* $name]} continue
        incr cells
        set cell_area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
        set area [expr {$area + $cell_area}]
        if {[string match hold* [$inst getName]]} { set hold_area [expr {$hold_area + $cell_area}] }
        if {[string match *_SL $name]} { incr slvt }
        if {[$master isSequential]} { incr sequential }
        if {[string match SDF* $name]} { incr scan }
        if {[string match ICG* $name]} { incr gates }
    }
    set wns [sta::worst_slack -max]
    set tns [sta::total_negative_slack -max]
    set summary [open $report_dir/$stage.summary w]
    puts $summary "stage $stage"
    puts $summary "wns_ps [format %.1f $wns]"
    puts $summary "tns_ps [format %.1f $tns]"
    set line "flow: $stage wns [format %.1f $wns] ps, tns [format %.1f $tns] ps"
    if {$::clock_tree_built} {
        set hold_wns [sta::worst_slack -min]
        set hold_tns [sta::total_negative_slack -min]
        puts $summary "hold_wns_ps [format %.1f $hold_wns]"
        puts $summary "hold_tns_ps [format %.1f $hold_tns]"
        puts $summary "hold_buffer_pct [format %.2f [expr {$area > 0 ? 100.0 * $hold_area / $area : 0}]]"
        append line ", hold wns [format %.1f $hold_wns] ps, tns [format %.1f $hold_tns] ps"
    }
    puts $summary "cells $cells"
    puts $summary "cell_area_um2 [format %.1f $area]"
    puts $summary "sequential $sequential"
    puts $summary "scan_flops $scan"
    puts $summary "clock_gates $gates"
    puts $summary "slvt_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]"
    close $summary
    puts "$line, $cells cells, $scan scan flops"
}

# Report each macro's place, and whether it lies in the die, on the grid and apart
proc report_macros {stage} {
    global report_dir
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros $inst }
    }
    set report [open $report_dir/$stage.macros.rpt w]
    foreach inst $macros {
        set box [$inst getBBox]
        set faults {}
        if {![$inst isPlaced]} { lappend faults unplaced }
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            lappend faults outside_die
        }
        if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend faults off_grid }
        foreach other $macros {
            if {$other eq $inst} continue
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                lappend faults overlaps_[$other getName]
            }
        }
        set status [expr {[llength $faults] ? "illegal [join $faults ,]" : "legal"}]
        puts $report [format "macro %s %s %s %.3f %.3f %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
            [$inst getOrient] [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
            [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}] $status]
    }
    close $report
}

# Report supply pins that no supply net reaches
proc report_supply_pins {stage} {
    global report_dir
    set report [open $report_dir/$stage.supply.rpt w]
    set pins 0
    set open_pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
            incr pins
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne [[$iterm getMTerm] getSigType]} {
                puts $report "unconnected [$inst getName]/[[$iterm getMTerm] getName]"
                incr open_pins
            }
        }
    }
    puts $report "supply pins $pins unconnected $open_pins"
    close $report
}

# Report the signal nets that cross the die's vertical centre line
# A net counts once if its pins lie on both sides. The guides that span the line are
# counted by layer, which gives the east-west demand at the centre.
proc report_centre_crossings {stage} {
    global report_dir
    set block [ord::get_db_block]
    set centre [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
    set crossing 0
    set by_layer [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set west 0
        set east 0
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {!$found} { lassign [[$iterm getInst] getLocation] x y }
            if {$x < $centre} { set west 1 } else { set east 1 }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            if {[$box xMin] < $centre} { set west 1 } else { set east 1 }
        }
        if {!($west && $east)} continue
        incr crossing
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            if {[$box xMin] < $centre && [$box xMax] > $centre} {
                dict incr by_layer [[$guide getLayer] getName]
            }
        }
    }
    set report [open $report_dir/$stage.centre.rpt w]
    puts $report "nets_crossing_centre $crossing"
    foreach layer [lsort [dict keys $by_layer]] {
        puts $report "guides_on_$layer [dict get $by_layer $layer]"
    }
    close $report
    puts "flow: $crossing nets cross the vertical centre line"
}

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

# Read the physical views and one corner, the slow one unless named
proc read_views {{corner slow}} {
    global tech_lef cell_lefs sram_lefs block_lefs cell_libs sram_libs
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $sram_lefs $block_lefs] { read_lef $lef }
    foreach lib [concat $cell_libs($corner) $sram_libs] { read_liberty $lib }
    if {[info exists ::env(BLOCK_VIEWS)]} {
        foreach block $::env(BLOCK_VIEWS) { read_liberty build/$block/abstract/${block}_$corner.lib }
    }
}

# Open a checkpoint with its constraints
proc open_stage {stage} {
    global build_dir sdc_file rc_script dont_use_cells signal_layers clock_layers
    read_views
    read_db $build_dir/$stage.odb
    read_sdc $sdc_file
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

# Report setup timing and size after a placement step
proc report_stage {stage} {
    global report_dir
    estimate_parasitics -placement
    set report $report_dir/$stage.timing.rpt
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -format full_clock_expanded > $report
    report_tns >> $report
    report_wns >> $report
    report_design_area >> $report
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/$stage.electrical.rpt

    set block [ord::get_db_block]
    set cells 0
    set sequential 0
    set scan 0
    set gates 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
        set name [$master getName]
        incr cells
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
    puts $summary "cells $cells"
    puts $summary "sequential $sequential"
    puts $summary "scan_flops $scan"
    puts $summary "clock_gates $gates"
    puts $summary "slvt_pct [format %.1f [expr {$cells ? 100.0 * $slvt / $cells : 0}]]"
    close $summary
    puts "flow: $stage wns [format %.1f $wns] ps, tns [format %.1f $tns] ps, $cells cells, $scan scan flops"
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

# Cell mix and utilization of one level

set faults 0
set checks 0
set max_hold_pct 10.0
set max_slvt_pct 32.0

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

# Read the run's inputs
set level $::env(MIX_LEVEL)
set stage $::env(MIX_STAGE)
set db_file $::env(MIX_DB)
set out_dir [expr {[info exists ::env(MIX_OUT)] ? $::env(MIX_OUT) : "build/checks"}]
puts "check: cell mix of $level at $stage from $db_file"
if {![file isfile $db_file]} {
    puts "  FAIL  no database $db_file"
    puts "check: cannot run"
    exit 1
}
file mkdir $out_dir

# Read the layout, a DEF on top of the kit's views
if {[file extension $db_file] eq ".def"} {
    source flow/kit.tcl
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $sram_lefs] { read_lef $lef }
    if {[info exists ::env(MIX_EXTRA_LEFS)]} {
        foreach lef $::env(MIX_EXTRA_LEFS) { read_lef $lef }
    }
    read_def $db_file
} else {
    read_db $db_file
}
set block [ord::get_db_block]
set units [expr {double([$block getDefUnits])}]

# Sum the standard cells
# Taps, end caps, fillers and decaps carry no logic and are left out of every figure.
# A hold buffer is a cell that the hold repair inserted, which names it hold followed by
# a number (inside a kept module too), or any of the kit's hold cells (HB*), whoever placed
# it, since the repair also sizes port buffers up to them.
set cells 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set slvt_count 0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} continue
    set area [expr {[$master getWidth] * [$master getHeight] / ($units * $units)}]
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {(^|/)hold[_0-9]} [$inst getName]] || [string match HB* [$master getName]]} {
        incr hold_count
        set hold_area [expr {$hold_area + $area}]
    }
    if {[string match *_SL [$master getName]]} { incr slvt_count }
}
judge [expr {$cells > 0}] "standard cells read ($cells)"
if {!$cells} {
    puts "check: $checks checks, $faults failed"
    exit 1
}

# Measure the free area
# In the bank it is the core less each macro and its halo, as the floorplan was sized. At
# the top the rows lie only in the band, because the channels between banks hold no logic,
# so the rows are counted there.
proc level_halo {level} {
    source flow/$level/settings.tcl
    return [expr {[info exists macro_halo] ? $macro_halo : ""}]
}
proc overlap {a b} {
    set width [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set height [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}
set free_area 0.0
set macro_halo [level_halo $level]
if {$macro_halo ne ""} {
    set core [$block getCoreArea]
    set free_area [expr {double([$core dx]) * [$core dy]}]
    set halo [expr {round($macro_halo * $units)}]
    foreach inst $macros {
        set box [$inst getBBox]
        set grown [odb::Rect]
        $grown init [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
        set free_area [expr {$free_area - [overlap $grown $core]}]
    }
} else {
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set free_area [expr {$free_area + double([$row_box dx]) * [$row_box dy]}]
        foreach inst $macros { set free_area [expr {$free_area - [overlap [$inst getBBox] $row_box]}] }
    }
}
set free_area [expr {$free_area / ($units * $units)}]
judge [expr {$free_area > 0}] [format "free area %.1f um2" $free_area]
set utilization [expr {$free_area > 0 ? 100.0 * $cell_area / $free_area : 0.0}]
set hold_pct [expr {100.0 * $hold_area / $cell_area}]
set slvt_pct [expr {100.0 * $slvt_count / $cells}]
puts [format "cell mix: %d cells, %.1f um2, utilization %.1f%%" $cells $cell_area $utilization]
puts [format "cell mix: %d hold buffers, %.1f um2, %.2f%% of cell area" $hold_count $hold_area $hold_pct]
puts [format "cell mix: %d SLVT cells, %.1f%% of cells" $slvt_count $slvt_pct]

# Hold the routed level to its targets
# The floorplan gives only its utilization, since hold repair and Vt recovery come later.
if {$stage eq "final"} {
    judge [expr {$hold_pct < $max_hold_pct}] [format "hold buffers under %.0f%% of cell area (%.2f%%)" $max_hold_pct $hold_pct]
    judge [expr {$slvt_pct <= $max_slvt_pct}] [format "SLVT cells at most %.0f%% of cells (%.1f%%)" $max_slvt_pct $slvt_pct]
}

# Write the table row
set table_file $out_dir/cell_mix_${level}_$stage.csv
set table [open $table_file w]
puts $table "level,stage,cells,cell_area_um2,hold_cells,hold_area_um2,hold_pct,slvt_cells,slvt_pct,free_area_um2,util_pct,result"
puts $table [format "%s,%s,%d,%.1f,%d,%.1f,%.2f,%d,%.1f,%.1f,%.1f,%s" $level $stage $cells $cell_area $hold_count \
    $hold_area $hold_pct $slvt_count $slvt_pct $free_area $utilization [expr {$faults ? "fail" : "pass"}]]
close $table
puts "cell mix: wrote $table_file"

puts "check: $checks checks, $faults failed"
if {$faults} { exit 1 }

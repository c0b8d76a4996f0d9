# Flow report check

set level [lindex $argv 0]
set last_stage [lindex $argv 1]
set build_dir build/$level
set faults 0
puts "check reports: $level through $last_stage"

# Count a result
proc judge {ok text} {
    global faults
    if {$ok} {
        puts "  pass  $text"
    } else {
        puts "  FAIL  $text"
        incr faults
    }
}

# Read a report, which must be there
proc report_lines {path} {
    if {![file exists $path]} {
        judge 0 "$path is missing"
        return {}
    }
    set channel [open $path]
    set text [read $channel]
    close $channel
    return [split [string trimright $text "\n"] "\n"]
}

# Stage logs: each stage finished, and no constraint matched nothing
set stages {2_floorplan 3_pdn 4_scan 5_global_place 6_detail_place}
set stages [lrange $stages 0 [lsearch $stages $last_stage]]
foreach stage $stages {
    set lines [report_lines $build_dir/logs/$stage.log]
    if {![llength $lines]} continue
    judge [expr {[lsearch -regexp $lines {^flow: wrote }] >= 0}] "$stage finished"
    set unmatched [lsearch -all -inline -regexp $lines {\[WARNING STA-[0-9]+\].*(not found|does nothing|empty)}]
    judge [expr {![llength $unmatched]}] "$stage: every constraint matches[expr {[llength $unmatched] ? ": [lindex $unmatched 0]" : ""}]"
    set errors [lsearch -all -inline -regexp $lines {^\[ERROR}]
    judge [expr {![llength $errors]}] "$stage: no errors"
}

# Unconstrained endpoints
set lines [report_lines $build_dir/reports/5_global_place.check_setup.rpt]
if {[file exists $build_dir/reports/5_global_place.check_setup.rpt]} {
    set warnings [lsearch -all -inline -regexp $lines {\S}]
    judge [expr {![llength $warnings]}] "no unconstrained endpoint or unclocked register[expr {[llength $warnings] ? ": [lindex $warnings 0]" : ""}]"
}

# Macro placement
set lines [report_lines $build_dir/reports/2_floorplan.macros.rpt]
if {[llength $lines]} {
    set illegal [lsearch -all -inline -not -regexp $lines { legal$}]
    judge [expr {![llength $illegal]}] "[llength $lines] macros legally placed[expr {[llength $illegal] ? ": [lindex $illegal 0]" : ""}]"
} elseif {[file exists $build_dir/reports/2_floorplan.macros.rpt]} {
    judge 0 "no macro in $build_dir/reports/2_floorplan.macros.rpt"
}

# Supply connections
set lines [report_lines $build_dir/logs/3_pdn.log]
foreach net {VDD VSS} {
    judge [expr {[lsearch -regexp $lines "PSM-0040\\\] All shapes on net $net are connected"] >= 0}] "grid of $net in one piece"
}
set lines [report_lines $build_dir/reports/5_global_place.supply.rpt]
if {[llength $lines]} {
    judge [regexp {^supply pins [1-9][0-9]* unconnected 0$} [lindex $lines end]] "supply pins: [lindex $lines end]"
}

puts "check reports: $faults failed"
exit [expr {$faults ? 1 : 0}]

# Flat timing across both levels

source scripts/flat_design.tcl
set name flat_timing_${mode}_$corner
set report_file $out_dir/$name.rpt
set report [open $report_file w]
puts $report "flat timing, $mode mode, $corner corner, $clocks clocks"
puts $report "top $top_netlist, $top_spef"
puts $report "bank $bank_netlist, $bank_spef"
puts $report [format "parasitics on %.1f%% of drivers" $annotated]

# Give a slack in ps, or stop if the timer gave none
proc slack_value {what value} {
    if {![string is double -strict $value] || abs($value) > 1e9} {
        puts "  FAIL  $what: the timer gave no slack ($value)"
        puts "check: cannot run"
        exit 1
    }
    return $value
}

# Judge setup and hold over the whole design
puts "flat timing: timing every path"
set setup_wns [slack_value "setup" [sta::worst_slack -max]]
set setup_tns [slack_value "setup" [sta::total_negative_slack -max]]
set hold_wns [slack_value "hold" [sta::worst_slack -min]]
set hold_tns [slack_value "hold" [sta::total_negative_slack -min]]
judge [expr {$setup_wns >= 0}] [format "setup: worst slack %.1f ps, total negative slack %.1f ps" $setup_wns $setup_tns]
judge [expr {$hold_wns >= 0}] [format "hold: worst slack %.1f ps, total negative slack %.1f ps" $hold_wns $hold_tns]
puts $report [format "setup worst %.1f ps total %.1f ps" $setup_wns $setup_tns]
puts $report [format "hold worst %.1f ps total %.1f ps" $hold_wns $hold_tns]

# Find the worst paths through a bank pin
# The summary is read line by line, and a line that does not parse fails the check, so
# that a change of report format cannot pass unseen.
set boundary_pins [get_pins [lmap bank $banks { string cat $bank /* }]]
puts "flat timing: paths through [llength $boundary_pins] bank pins"
set crossing {}
set check_name(max) setup
set check_name(min) hold
foreach side {max min} {
    with_output_to_variable text {
        report_checks -through $boundary_pins -path_delay $side -format summary \
            -group_path_count 10 -endpoint_path_count 1 -digits 1 -no_line_splits
    }
    puts $report "\nworst paths through a bank pin, $check_name($side)"
    puts $report [string trimright $text]
    set slacks {}
    set unparsed {}
    foreach line [split $text \n] {
        if {[string trim $line] eq "" || [regexp {^-+$} $line] || [regexp {^Startpoint\s+Endpoint\s+Slack$} $line]} continue
        if {[regexp {^(\S+) \([^)]*\)\s+(\S+) \([^)]*\)\s+(-?[0-9]+\.[0-9]+)$} $line -> from to slack]} {
            lappend slacks $slack
            if {![dict exists $crossing $side] || $slack < [lindex [dict get $crossing $side] 2]} {
                dict set crossing $side [list $from $to $slack]
            }
        } else {
            lappend unparsed $line
        }
    }
    judge [expr {![llength $unparsed]}] "$check_name($side) report read in full[expr {[llength $unparsed] ? ": [lindex $unparsed 0]" : ""}]"
    if {![llength $slacks]} {
        judge 0 "$check_name($side): no path crosses a bank boundary"
        dict set crossing $side [list - - NaN]
        continue
    }
    lassign [dict get $crossing $side] from to slack
    judge [expr {$slack >= 0}] [format "%s across a bank boundary: worst slack %.1f ps, %s to %s" \
        $check_name($side) $slack $from $to]
}

# Print the worst crossing paths in full
foreach side {max min} {
    with_output_to_variable text {
        report_checks -through $boundary_pins -path_delay $side -format full_clock_expanded -digits 1
    }
    puts $report "\nworst path through a bank pin in full, $check_name($side)"
    puts $report [string trimright $text]
}
close $report

# Write the table row
set table [open $out_dir/$name.csv w]
puts $table "mode,corner,clocks,annotated_pct,setup_wns_ps,setup_tns_ps,hold_wns_ps,hold_tns_ps,crossing_setup_ps,crossing_hold_ps,result"
puts $table [format "%s,%s,%s,%.1f,%.1f,%.1f,%.1f,%.1f,%s,%s,%s" $mode $corner $clocks $annotated \
    $setup_wns $setup_tns $hold_wns $hold_tns [lindex [dict get $crossing max] 2] [lindex [dict get $crossing min] 2] \
    [expr {$faults ? "fail" : "pass"}]]
close $table
puts "flat timing: wrote $report_file and $out_dir/$name.csv"

puts "check: $checks checks, $faults failed"
if {$faults} { exit 1 }

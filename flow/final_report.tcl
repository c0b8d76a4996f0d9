# Final timing in one mode, with the extracted wires

source flow/setup.tcl
source flow/clock.tcl
source flow/clock_budget.tcl
set mode $::env(SIGNOFF_MODE)
read_views {slow fast}
read_db $build_dir/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final_$corner.spef
}

# Report each corner's setup and hold
set summary [open $report_dir/final_$mode.summary w]
foreach corner {slow fast} {
    set report $report_dir/final_${mode}_$corner.timing.rpt
    report_checks -scenes $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} \
        -format full_clock_expanded > $report
    report_checks -scenes $corner -path_delay min -group_path_count 10 -fields {slew cap fanout} \
        -format full_clock_expanded >> $report
    set setup [sta::worst_slack -max -scene $corner]
    set hold [sta::worst_slack -min -scene $corner]
    set setup_tns [sta::total_negative_slack -max -scene $corner]
    set hold_tns [sta::total_negative_slack -min -scene $corner]
    puts $summary [format "%s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
        $corner $setup $setup_tns $hold $hold_tns]
    puts [format "final: %s %s setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" \
        $mode $corner $setup $setup_tns $hold $hold_tns]
}
close $summary
write_sdc $build_dir/final_$mode.sdc
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_$mode.electrical.rpt
if {$mode eq "func"} {
    report_clock_sinks final {slow fast} $block_clock_budgets
}

# Clock insertion and skew by bank instance

# Refuse a design without its tree
if {[info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS) ni {"" propagated}} {
    puts "  FAIL  the clock table needs the built tree, not $::env(FLAT_CLOCKS) clocks"
    exit 1
}

source scripts/flat_design.tcl
set max_insertion 600.0
set max_skew 100.0
set budget_tolerance 20.0
set budget [setting CLOCK_BANK_BUDGET]
set clock [get_full_name [lindex [all_clocks] 0]]

# Give the latency of a clock pin in ps, or nothing if the clock does not reach it
# Each pin counts with the mean of its early and late arrival, which is the tree's delay
# without the 5% derates that the timing checks add on either side.
proc latency {pin} {
    global clock
    with_output_to_variable text { report_arrival -digits 3 $pin }
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late] ||
        [regexp "\\($clock \\^\\) r \[-:\]+ f (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Collect the clock pins of every register and SRAM
set sinks [all_registers -clock_pins]
foreach lef $sram_lefs {
    set master [file rootname [file tail $lef]]
    foreach sram [get_cells -hierarchical -filter "ref_name == $master"] {
        set sinks [concat $sinks [get_pins -of_objects $sram -filter "is_clock"]]
    }
}
puts "clock table: timing the clock at every sink"

# Time every sink and sort it to its bank instance or the top
set times [dict create]
set untimed {}
set seen [dict create]
foreach pin $sinks {
    set name [get_full_name $pin]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set time [latency $pin]
    if {$time eq ""} {
        lappend untimed $name
        continue
    }
    set owner [lindex [split $name /] 0]
    if {$owner ni $banks} { set owner top }
    dict lappend times $owner $time
}
judge [expr {![llength $untimed]}] "clock $clock reaches all [dict size $seen] sinks[expr {[llength $untimed] ? ", not [llength $untimed] such as [lindex $untimed 0]" : ""}]"
if {![dict size $times]} {
    puts "check: no sink was timed"
    exit 1
}

# Time each bank clock pin at the cells that it feeds inside the bank
# The pin has no timing point of its own in the linked design, so the short wire from the
# pin to those cells is left out of the pin-to-sink latency. A budget taken from the bank
# alone must likewise leave out the driving cell that its constraints put on the clock port.
set pin_times [dict create]
foreach bank $banks {
    set entry {}
    foreach pin [get_pins -of_objects [get_nets $bank/clk]] {
        if {[get_full_name $pin] eq "$bank/clk"} continue
        set time [latency $pin]
        if {$time ne ""} { lappend entry $time }
    }
    if {[llength $entry]} { dict set pin_times $bank [tcl::mathfunc::min {*}$entry] }
}

# Tabulate each bank instance and the top
set table_file $out_dir/clock_table_$corner.csv
set table [open $table_file w]
puts $table "corner,owner,sinks,min_ps,max_ps,mean_ps,skew_ps,pin_ps,pin_to_sink_ps"
puts [format "clock table, %s corner\n%-8s %6s %8s %8s %8s %8s %8s %8s" $corner owner sinks min max mean skew pin pin-sink]
set all {}
foreach owner [concat $banks top] {
    if {![dict exists $times $owner]} {
        judge 0 "$owner has clock sinks"
        continue
    }
    set values [dict get $times $owner]
    set all [concat $all $values]
    set least [tcl::mathfunc::min {*}$values]
    set most [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set pin_time ""
    set pin_to_sink ""
    if {[dict exists $pin_times $owner]} {
        set pin_time [format %.1f [dict get $pin_times $owner]]
        set pin_to_sink [format %.1f [expr {$mean - $pin_time}]]
    }
    puts $table [format "%s,%s,%d,%.1f,%.1f,%.1f,%.1f,%s,%s" $corner $owner [llength $values] $least $most $mean \
        [expr {$most - $least}] $pin_time $pin_to_sink]
    puts [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f %8s %8s" $owner [llength $values] $least $most $mean \
        [expr {$most - $least}] $pin_time $pin_to_sink]
    if {$owner eq "top"} continue

    # Hold the bank to its recorded pin-to-sink budget
    if {$pin_to_sink eq ""} {
        judge 0 "$owner: no clock arrival at the cells behind its clock pin"
    } elseif {$budget eq ""} {
        judge 0 "$owner: pin-to-sink latency $pin_to_sink ps, but no bank budget given (CLOCK_BANK_BUDGET)"
    } else {
        judge [expr {abs($pin_to_sink - $budget) <= $budget_tolerance}] \
            [format "%s: pin-to-sink latency %.1f ps within %.0f ps of the bank budget %.1f ps" $owner $pin_to_sink $budget_tolerance $budget]
    }
}
set least [tcl::mathfunc::min {*}$all]
set most [tcl::mathfunc::max {*}$all]
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
puts $table [format "%s,all,%d,%.1f,%.1f,%.1f,%.1f,," $corner [llength $all] $least $most $mean [expr {$most - $least}]]
puts [format "%-8s %6d %8.1f %8.1f %8.1f %8.1f" all [llength $all] $least $most $mean [expr {$most - $least}]]
close $table
puts "clock table: wrote $table_file"

# Hold the whole tree to the insertion and skew targets
judge [expr {$most <= $max_insertion}] [format "insertion at most %.0f ps (%.1f ps)" $max_insertion $most]
judge [expr {$most - $least <= $max_skew}] [format "skew over both levels at most %.0f ps (%.1f ps)" $max_skew [expr {$most - $least}]]

puts "check: $checks checks, $faults failed"
if {$faults} { exit 1 }

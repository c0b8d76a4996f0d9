# Flat design of both levels

set faults 0
set checks 0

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

# Give a setting from the environment, or its default
proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Stop at once on an input that is missing, since nothing after it can be judged
proc require_file {what path} {
    if {$path eq "" || ![file isfile $path]} {
        puts "  FAIL  $what: no file [expr {$path eq "" ? "given" : $path}]"
        puts "check: cannot run"
        exit 1
    }
}

# Give the driver counts of report_parasitic_annotation as {unannotated partial}
proc annotation_counts {} {
    with_output_to_variable text { report_parasitic_annotation }
    if {![regexp {Found ([0-9]+) unannotated drivers} $text -> unannotated] ||
        ![regexp {Found ([0-9]+) partially unannotated drivers} $text -> partial]} {
        puts "  FAIL  report_parasitic_annotation gave no driver counts: $text"
        puts "check: cannot run"
        exit 1
    }
    return [list $unannotated $partial]
}

# Read the run's inputs
set corner [setting FLAT_CORNER slow]
set mode [setting FLAT_MODE func]
set clocks [setting FLAT_CLOCKS propagated]
set top_netlist [setting FLAT_TOP_NETLIST]
set bank_netlist [setting FLAT_BANK_NETLIST]
set top_spef [setting FLAT_TOP_SPEF]
set bank_spef [setting FLAT_BANK_SPEF]
set sdc_file [setting FLAT_SDC constraints/cpa_top.sdc]
set out_dir [setting FLAT_OUT build/checks]
puts "check: flat design, $mode mode, $corner corner, $clocks clocks"
require_file "top netlist" $top_netlist
require_file "bank netlist" $bank_netlist
require_file "top parasitics" $top_spef
require_file "bank parasitics" $bank_spef
require_file "top constraints" $sdc_file
file mkdir $out_dir

# Read the corner's libraries
source flow/kit.tcl
if {![info exists cell_libs($corner)]} {
    puts "  FAIL  no libraries for corner $corner (kit corners: [array names cell_libs])"
    exit 1
}
foreach lib [concat $cell_libs($corner) $sram_libs] { read_liberty $lib }

# Link the top with every bank as a level of its own
# The hierarchy is kept so that each bank's parasitics can be read under its instance name.
read_verilog $bank_netlist
read_verilog $top_netlist
link_design -hier cpa_top
set banks [lsort [lmap bank [get_cells -filter "ref_name == cpa_bank" *] { get_full_name $bank }]]
puts "flat design: [llength $banks] bank instances: $banks"
if {![llength $banks]} {
    puts "  FAIL  no instance of cpa_bank in $top_netlist"
    exit 1
}

# Read the parasitics, the bank's once for each instance
lassign [annotation_counts] drivers
read_spef $top_spef
foreach bank $banks { read_spef -path $bank $bank_spef }
lassign [annotation_counts] unannotated partial
set annotated [expr {$drivers ? 100.0 * ($drivers - $unannotated - $partial) / $drivers : 0.0}]
judge [expr {$annotated >= 95.0}] [format "parasitics on %.1f%% of %d drivers (%d without, %d in part), at least 95%%" \
    $annotated $drivers $unannotated $partial]

# Read the top constraints in the run's mode
# With the tree built, the port budgets of the SDC count from the mean clock arrival.
set ::env(SIGNOFF_MODE) $mode
if {$clocks eq "propagated"} { set ::clock_tree_built 1 }
read_sdc $sdc_file
if {$clocks eq "propagated"} { set_propagated_clock [all_clocks] }

# Derate the SRAMs as the bank constraints do
# Both SRAMs have a typical view only, so they take 10% where the cells take 5%.
set sram_cells [get_lib_cells [lmap lef $sram_lefs { string cat */ [file rootname [file tail $lef]] }]]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Synthesis script

# Read the run's settings
set top $::env(SYNTH_TOP)
set file_list $::env(SYNTH_FILE_LIST)
set sdc_file $::env(SYNTH_SDC)
set out_dir $::env(SYNTH_OUT_DIR)
set extra_libs [expr {[info exists ::env(SYNTH_EXTRA_LIBS)] ? $::env(SYNTH_EXTRA_LIBS) : ""}]
set extra_lefs [expr {[info exists ::env(SYNTH_EXTRA_LEFS)] ? $::env(SYNTH_EXTRA_LEFS) : ""}]
set blackboxes [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]
set kept_modules [expr {[info exists ::env(SYNTH_KEEP_MODULES)] ? $::env(SYNTH_KEEP_MODULES) : ""}]
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]
source flow/kit.tcl
file mkdir $out_dir
puts "synthesis: $top from $file_list"

# Read the slow corner, hardened blocks and SRAMs last
read_liberty {*}$cell_libs(slow)
foreach lib $extra_libs { read_liberty $lib }
read_liberty {*}$sram_libs
set_dont_use $synth_dont_use_cells
read_lef $tech_lef {*}$cell_lefs {*}$sram_lefs {*}$extra_lefs
source $rc_script
set_thread_count $threads

# Read the file lists, each file once
# A level may name several lists. A hardened block's RTL is read but kept as a box, so that
# its Liberty view stands in for it.
set sources {}
set include_dirs {}
foreach list_file $file_list {
    set list_channel [open $list_file]
    foreach line [split [read $list_channel] "\n"] {
        set line [string trim [regsub {//.*$|#.*$} $line ""]]
        if {$line eq ""} continue
        if {[regexp {^\+incdir\+(.*)$} $line -> dir]} {
            lappend include_dirs {*}[split [string trimright $dir +] +]
        } elseif {$line ni $sources} {
            lappend sources $line
        }
    }
    close $list_channel
}
set rtl_options {}
foreach dir [lsort -unique $include_dirs] { lappend rtl_options -include $dir }
foreach module $blackboxes { lappend rtl_options -blackbox $module }
read_rtl -top $top {*}$rtl_options {*}$sources

# Keep the modules that the floorplan places apart
# Flattened, the crossbar's per-column merges fold into one tree at the band centre, and
# every bank's data bus then runs there on its own.
if {[llength $kept_modules]} { set_keep_hierarchy {*}$kept_modules }

# Keep registers as written
# Constant and equal registers stay so that the netlist pairs with the RTL register by register,
# and no register stores its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Read the functional constraints
read_sdc -read_dir /opt/signoff $sdc_file

# Build and write
synthesize -stages $out_dir/stages
write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage > $out_dir/synth_cells.txt
report_estimate > $out_dir/synth_estimate.txt
report_checks -path_count 5 > $out_dir/synth_paths.txt
report_design_area
puts "synthesis: wrote $out_dir/synth.v"

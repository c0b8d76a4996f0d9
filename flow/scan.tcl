# Scan flop swap

source flow/setup.tcl
open_stage 3_pdn

# Swap every plain flop for its scan twin
# The kit has no scan insertion that works here, so each DFFHQNxN is replaced in place by
# SDFHxN (DFFLQNxN by SDFLxN) under the same name. Both keep QN, so the function stays.
# SE goes to scan_en, and SI to scan_en as well until the chains are stitched after
# global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set left {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9]+)_ASAP7_75t_(L|SL)$} $master_name -> edge drive flavour]} {
        if {[string match DFF* $master_name]} { lappend left $master_name }
        continue
    }
    set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
    if {$twin eq "NULL"} {
        lappend left $master_name
        continue
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin ${name}_scan]
    foreach pin {CLK D QN} {
        [$scan_flop findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}
puts "scan: swapped $swapped flops"
if {[llength $left]} {
    error "scan: flops without a scan twin: [lsort -unique $left]"
}

global_connect
save_stage 4_scan

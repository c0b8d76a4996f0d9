# ASAP7 kit views

if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
} else {
    set platform_dir $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
    $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
    $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set sram_lefs [list $lef_dir/fakeram7_64x256.lef $lef_dir/fakeregfile_32x46.lef]
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set rc_script $platform_dir/setRC.tcl
set rcx_rules $platform_dir/rcx_patterns.rules

# Standard cells by corner, LVT first because the first library sets the units
set corner_tag(slow) SS
set corner_tag(typical) TT
set corner_tag(fast) FF
foreach role {slow typical fast} {
    set tag $corner_tag($role)
    set cell_libs($role) {}
    foreach flavour {LVT SLVT} {
        lappend cell_libs($role) \
            $lib_dir/asap7sc7p5t_SEQ_${flavour}_${tag}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${flavour}_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${flavour}_${tag}_nldm_211120.lib.gz
    }
}

# SRAMs have a typical view only, read at every corner
set sram_libs [list $lib_dir/fakeram7_64x256.lib $lib_dir/fakeregfile_32x46.lib]

# Cells kept out of synthesis and repair
# Flops without a scan twin and latches are barred everywhere, so that every register
# maps to DFFHQN or DFFLQN and the scan swap finds a twin. The smallest drive strengths
# are barred to ease pin access.
set dont_use_cells {
    DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
    *x1p*_ASAP7* *xp*_ASAP7*
}

# Synthesis leaves scan flops to the swap
set synth_dont_use_cells [concat $dont_use_cells {SDF*_ASAP7_75t_*}]

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)

# slow corner, LVT first so that flops and clock cells come from it
set cell_libs {}
foreach vt {LVT RVT SLVT} {
    lappend cell_libs \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty {*}$cell_libs

# flops without a scan twin stay out, so that every flop can become SDFH after the floorplan
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL*
}

# macros last: their Liberty is in ns and pF
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}
foreach view [split [string trim [expr {[info exists ::env(SYNTH_BLOCK_LIBS)] ? $::env(SYNTH_BLOCK_LIBS) : ""}]]] {
    read_liberty $view
}
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef

# registers as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

foreach box [split [string trim [expr {[info exists ::env(SYNTH_BLACKBOX)] ? $::env(SYNTH_BLACKBOX) : ""}]]] {
    read_rtl -blackbox $box
}
read_rtl -top $::env(SYNTH_TOP) {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# a level whose deep logic misses the clock at the default gets a free period traded against area
set effort [expr {[info exists ::env(SYNTH_EFFORT)] ? $::env(SYNTH_EFFORT) : "high"}]
set tradeoff {}
if {[info exists ::env(SYNTH_TRADEOFF)]} {
    set tradeoff [list -tradeoff $::env(SYNTH_TRADEOFF)]
}
synthesize -effort $effort {*}$tradeoff -stages $::env(SYNTH_STAGES)

report_results
report_cell_usage > $::env(SYNTH_NETLIST).cells
write_netlist $::env(SYNTH_NETLIST)

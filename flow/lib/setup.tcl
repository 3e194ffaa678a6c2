set level $::env(FLOW_LEVEL)
set build $::env(FLOW_BUILD)
set platform $::env(PLATFORM_DIR)
set flow_dir [file normalize [file join [file dirname [info script]] ..]]
set_thread_count $::env(NUM_THREADS)

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
set macro_masters {fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64}
foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
}
foreach block_lef [split [string trim [expr {[info exists ::env(FLOW_BLOCK_LEFS)] ? $::env(FLOW_BLOCK_LEFS) : ""}]]] {
    read_lef $block_lef
}

# slow and fast corners, or one corner for a session that writes timing views
# the SRAMs have one typical view, read into every corner and derated in the constraints
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow fast"}]
define_corners {*}$corners
foreach {corner tag} {slow SS typical TT fast FF} {
    if {$corner ni $corners} {
        continue
    }
    foreach vt {LVT RVT SLVT} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}
foreach {corner variable} {slow FLOW_BLOCK_LIBS_SLOW typical FLOW_BLOCK_LIBS_TYPICAL fast FLOW_BLOCK_LIBS_FAST} {
    if {$corner ni $corners} {
        continue
    }
    foreach view [split [string trim [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]]] {
        read_liberty -corner $corner $view
    }
}

# cells without a scan twin, and the platform's crowded sizes, stay out of repair and the tree
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL* ICG*}

source $flow_dir/lib/procs.tcl
source $flow_dir/lib/scan.tcl
source $flow_dir/$level/setup.tcl

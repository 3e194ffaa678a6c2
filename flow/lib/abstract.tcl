source [file join [file dirname [info script]] setup.tcl]
set source_stage $::env(FLOW_VIEW_SOURCE)
flow_load $source_stage

if {$source_stage in {route eco final}} {
    flow_extract
} else {
    estimate_parasitics -placement
}

# one corner a session, so that each view has its own corner's clock-to-output
set corner [lindex $corners 0]
write_timing_model -corner $corner -library_name ${level}_$corner $build/${level}_$corner.lib
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/$level.lef
}

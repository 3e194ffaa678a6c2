source [file join [file dirname [info script]] setup.tcl]

# shift mode as sign-off times it: scan_clk through both clock muxes, and every port against the scan
# clock's mean arrival; the layout's own constraints time shift only on copies of the functional clocks
set ::env(FLOW_SDC) constraints/$level/shift.sdc
set ::clock_tree_built 1
flow_load $::env(FLOW_PREVIOUS)

# hold repair only, on the extracted wires; setup has the whole scan period
flow_extract
remove_fillers
global_route -start_incremental
source $flow_dir/$level/shift.tcl
repair_timing -hold -hold_margin $shift_hold_margin -hold_missed_only
if {[info procs shift_after_repair] ne ""} {
    shift_after_repair
}
detailed_placement
global_route -end_incremental

# fill and decap of every threshold go in ahead of the wires, as in the route stage, so that the router
# sees them; plain fill alone came to 4.0 million cells of one and two sites in the top's empty strips
# (run r26), four times the route stage's database, and every check that reads the layout holds them all
set fillers {}
foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement

detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $build/shift.drc.rpt
check_placement
flow_save shift

flow_extract
report_checks -path_delay min -group_path_count 5 -format end > $build/shift.hold.rpt
report_clock_skew > $build/shift.skew.rpt
flow_report shift

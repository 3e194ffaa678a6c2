source [file join [file dirname [info script]] setup.tcl]
flow_load cts
source $flow_dir/$level/route.tcl

set_global_routing_layer_adjustment M2-$top_layer $routing_adjustment
global_route -congestion_report_file $build/route.congestion.rpt

# repair on the global routes; the moved cells' nets are routed again
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# fill and decap of every threshold go in ahead of the wires, so that none lands beside a routed shape
set fillers {}
foreach vt {L R SL} {
    foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
        lappend fillers ${cell}_ASAP7_75t_$vt
    }
}
filler_placement $fillers
global_connect
check_placement

detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $build/route.drc.rpt
flow_hook routed
check_placement
flow_save route

flow_extract
report_checks -path_delay max -group_path_count 5 -format end > $build/route.setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $build/route.hold.rpt
flow_report route

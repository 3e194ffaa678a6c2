source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
flow_load $::env(FLOW_PREVIOUS)
source $flow_dir/$level/eco.tcl

# a timing round on the extracted wires of the frozen layout: fill leaves, the repairs go in, and
# only the nets that they touch are routed again
flow_extract
remove_fillers
global_route -start_incremental
if {[info procs eco_before_repair] ne ""} {
    eco_before_repair
}
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental

# A level that sets eco_fill_ahead puts fill and decap of every threshold in ahead of the wires, as the
# route stage does, so that the router sees them: the top, whose empty strips took 4.0 million cells of
# plain fill (run r26). Otherwise plain fill goes in after the wires, where decap cells beside the new
# wires could break their spacing.
set fill_ahead [expr {[info exists eco_fill_ahead] && $eco_fill_ahead}]
if {$fill_ahead} {
    set fillers {}
    foreach vt {L R SL} {
        foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
            lappend fillers ${cell}_ASAP7_75t_$vt
        }
    }
    filler_placement $fillers
    global_connect
    check_placement
}
detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer -output_drc $build/eco.drc.rpt

if {!$fill_ahead} {
    set fillers {}
    foreach vt {L R SL} {
        lappend fillers FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt
    }
    filler_placement $fillers
    global_connect
}
check_placement
flow_save eco

flow_extract
report_checks -path_delay max -group_path_count 5 -format end > $build/eco.setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $build/eco.hold.rpt
flow_report eco

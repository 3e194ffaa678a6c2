source [file join [file dirname [info script]] setup.tcl]
flow_load place
source $flow_dir/$level/cts.tcl

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter
set_propagated_clock [all_clocks]

# port budgets move to the mean arrival at the registers now that the tree stands
set ::clock_tree_built 1
flow_constraints

estimate_parasitics -placement
if {[info procs cts_after_tree] ne ""} {
    cts_after_tree
    estimate_parasitics -placement
}
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

estimate_parasitics -placement
report_clock_skew > $build/cts.skew.rpt
if {[info procs cts_report] ne ""} {
    cts_report
}
report_checks -path_delay max -group_path_count 5 -format end > $build/cts.setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $build/cts.hold.rpt
flow_report cts
flow_save cts

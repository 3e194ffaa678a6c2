source [file join [file dirname [info script]] setup.tcl]
set ::clock_tree_built 1
flow_load $::env(FLOW_PREVIOUS)

global_connect
check_placement
foreach net {VDD VSS} {
    check_power_grid -net $net
}
flow_save final

# extraction comes after the save, since it drops the router's patches
flow_extract
write_spef $build/final.spef
report_checks -path_delay max -group_path_count 5 -format end > $build/final.setup.rpt
report_checks -path_delay min -group_path_count 5 -format end > $build/final.hold.rpt
flow_report final

# flat timing of the top with every lane instance linked from the lane's own netlist; one session a
# mode and corner, since the libraries of a single corner must be the only ones loaded
set flat_mode $::env(FLAT_MODE)
set flat_corner $::env(FLAT_CORNER)
set ::env(FLOW_LEVEL) panaro_sni
set ::env(FLOW_CORNERS) $flat_corner
source [file join [file dirname [info script]] .. flow lib setup.tcl]

read_verilog $::env(FLAT_LANE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -hier panaro_sni

# parasitics of the top, then of each lane at its instance
set missing {}
foreach {path spef} [concat [list "" $::env(FLAT_TOP_SPEF)] $::env(FLAT_LANE_SPEFS)] {
    if {![file exists $spef]} {
        lappend missing [expr {$path eq "" ? "panaro_sni" : $path}]
        continue
    }
    if {$path eq ""} {
        read_spef -corner $flat_corner $spef
    } else {
        read_spef -corner $flat_corner -path $path $spef
    }
}

# the routed trees stand, so the port budgets count from the registers' mean clock arrival, as in
# sign-off and in the flow's stages after the tree
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC_DIR)/$flat_mode.sdc
set_propagated_clock [all_clocks]

set report $::env(FLAT_REPORTS)/$flat_mode.$flat_corner
report_checks -path_delay max -group_path_count 10 -format end > $report.setup.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} >> $report.setup.rpt
report_checks -path_delay min -group_path_count 10 -format end > $report.hold.rpt
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} >> $report.hold.rpt
report_clock_latency > $report.latency.rpt

# hold paths across each lane's pins, with the clock expanded at both ends
set boundary [open $report.boundary.rpt w]
close $boundary
foreach lane {u_lane0 u_lane1 u_lane2 u_lane3} {
    foreach pins {disp_* res_*} {
        report_checks -path_delay min -through [get_pins $lane/$pins] -group_path_count 5 -format full_clock_expanded >> $report.boundary.rpt
    }
}

puts [format "FLAT %s %s setup_wns %.1f setup_tns %.1f hold_wns %.1f hold_tns %.1f missing_parasitics {%s}" $flat_mode $flat_corner \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] [sta::total_negative_slack -min] \
    [join $missing ,]]


# layout: scan and BIST paths are timed as well, so that placement, the tree and the ECO repair them
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports bist_mode]
foreach pin [get_pins -of_objects [get_cells bist_mode_q*] -filter "direction == output"] {
    unset_case_analysis $pin
}
# the controls come from the top's registers and test ports, with the budgets of the other lane inputs
set_input_delay {*}$lane_clock -max 150 [get_ports {scan_en bist_mode}]
set_input_delay {*}$lane_clock -min 0 [get_ports {scan_en bist_mode}]


# layout: scan and BIST paths are timed as well, so that placement, the tree and the ECO repair them;
# test_mode stays low, so the core clock's tree also carries the shift clock
unset_case_analysis [get_ports scan_en]
foreach pin [get_pins -of_objects [get_cells u_regs.bist_mode*] -filter "direction == output"] {
    unset_case_analysis $pin
}
set_input_delay {*}$core_clock -max 355 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

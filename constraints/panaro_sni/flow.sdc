
# layout: shift paths are timed on a copy of the scan clock that the function's trees carry, so that the
# tree and the ECO repair their hold; scan_en and scan_in then never meet the core clock's period, which
# they never shift at. BIST paths are timed at the core clock.
unset_case_analysis [get_ports scan_en]
foreach pin [get_pins -of_objects [get_cells u_regs.bist_mode*] -filter "direction == output"] {
    unset_case_analysis $pin
}

# shift clock, copied onto both tree roots as test_mode would select it
create_clock -name shift_core -period 10000 -add [get_ports core_clk]
create_clock -name shift_fabric -period 10000 -add [get_ports hclk]
set_clock_uncertainty -setup 25 [get_clocks {shift_core shift_fabric}]
set_clock_uncertainty -hold 8 [get_clocks {shift_core shift_fabric}]
set_clock_groups -physically_exclusive -group {core_clk hclk} -group {shift_core shift_fabric}
# the copies start at the functional clock pins, ahead of the scan clock's own branches, so they cannot
# time the paths between the two trees; the shift stage times those against scan_clk itself
set_clock_groups -asynchronous -group shift_core -group shift_fabric

# scan ports against the shift clock only, as in shift mode
unset_input_delay [get_ports scan_in*]
unset_output_delay [get_ports scan_out*]
set shift_clock [at_mean_arrival shift_core]
set_input_delay {*}$shift_clock -max 4000 [get_ports {scan_en scan_in*}]
set_input_delay {*}$shift_clock -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$shift_clock -max 4000 [get_ports scan_out*]
set_output_delay {*}$shift_clock -min 0 [get_ports scan_out*]

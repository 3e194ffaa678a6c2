create_clock -name core_clk -period 889 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# memory BIST mode
# the lane's copy of the BIST mode register stays set for the whole run, so the SRAM collars pass the
# controller's inputs
set_case_analysis 1 [get_ports bist_mode]
# the register that the port loads has an inverted output once mapped, so its value depends on the pin
foreach pin [get_pins -of_objects [get_cells bist_mode_q*] -filter "direction == output"] {
    set_case_analysis [expr {[string match *QN [get_full_name $pin]] ? 0 : 1}] $pin
}
# scan is idle in this mode, so the scan flops and clock gates take their functional inputs
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the register files have a typical view only, so their delays take 10% either way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 8 [get_ports {disp_credit scan_out*}]
set_load 15 [get_ports {res_* lreg_rdata* bist_done bist_fail*}]

source /opt/signoff/sdc.tcl
set lane_clock [at_mean_arrival core_clk]

# dispatch bus, south edge
set_input_delay {*}$lane_clock -max 150 [get_ports {disp_valid disp_data* disp_side*}]
set_input_delay {*}$lane_clock -min 0 [get_ports {disp_valid disp_data* disp_side*}]
set_output_delay {*}$lane_clock -max 100 [get_ports disp_credit]
set_output_delay {*}$lane_clock -min 0 [get_ports disp_credit]

# result bus, north edge
set_input_delay {*}$lane_clock -max 200 [get_ports {res_grant slot_free slot_free_ctx*}]
set_input_delay {*}$lane_clock -min 0 [get_ports {res_grant slot_free slot_free_ctx*}]
set_output_delay {*}$lane_clock -max 150 [get_ports {res_valid res_seq res_record res_ctx* res_slot res_data* res_meta*}]
set_output_delay {*}$lane_clock -min 0 [get_ports {res_valid res_seq res_record res_ctx* res_slot res_data* res_meta*}]

# register bus and BIST, west edge
set_input_delay {*}$lane_clock -max 200 [get_ports {lreg_valid lreg_write lreg_addr* lreg_wdata* bist_start}]
set_input_delay {*}$lane_clock -min 0 [get_ports {lreg_valid lreg_write lreg_addr* lreg_wdata* bist_start}]
set_output_delay {*}$lane_clock -max 150 [get_ports {lreg_rdata* bist_done bist_fail*}]
set_output_delay {*}$lane_clock -min 0 [get_ports {lreg_rdata* bist_done bist_fail*}]

# reset from the synchronizer in the west column
set_input_delay {*}$lane_clock -max 350 [get_ports core_rst_n]
set_input_delay {*}$lane_clock -min 0 [get_ports core_rst_n]

# scan ports, south edge
# scan_en is low in this mode, so these budgets bound no path until the chains shift
set_input_delay {*}$lane_clock -max 150 [get_ports scan_in*]
set_input_delay {*}$lane_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$lane_clock -max 100 [get_ports scan_out*]
set_output_delay {*}$lane_clock -min 0 [get_ports scan_out*]

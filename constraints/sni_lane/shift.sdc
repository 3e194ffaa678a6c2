create_clock -name scan_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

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
set lane_clock [at_mean_arrival scan_clk]

# scan ports, south edge
set_input_delay {*}$lane_clock -max 4300 [get_ports {scan_en scan_in*}]
set_input_delay {*}$lane_clock -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$lane_clock -max 4300 [get_ports scan_out*]
set_output_delay {*}$lane_clock -min 0 [get_ports scan_out*]

# reset straight from the pin, which test mode passes around the synchronizer
set_input_delay {*}$lane_clock -max 4300 [get_ports core_rst_n]
set_input_delay {*}$lane_clock -min 0 [get_ports core_rst_n]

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
set_input_delay {*}$lane_clock -max 200 [get_ports {lreg_valid lreg_write lreg_addr* lreg_wdata* bist_mode bist_start}]
set_input_delay {*}$lane_clock -min 0 [get_ports {lreg_valid lreg_write lreg_addr* lreg_wdata* bist_mode bist_start}]
set_output_delay {*}$lane_clock -max 150 [get_ports {lreg_rdata* bist_done bist_fail*}]
set_output_delay {*}$lane_clock -min 0 [get_ports {lreg_rdata* bist_done bist_fail*}]

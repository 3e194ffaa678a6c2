create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 25 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# shift mode
# test_mode high: both clock muxes pass scan_clk, and the reset pins bypass the synchronizers
set_case_analysis 1 [get_ports test_mode]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# the SRAMs have a typical view only, so their delays take 10% either way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports {seg_ready hreadyout hresp hrdata* scan_out*}]
set_load 10 [get_ports {name_valid name_data* name_last}]

source /opt/signoff/sdc.tcl
set scan_clock [at_mean_arrival scan_clk]

# scan and reset pins, west and south edges
set_input_delay {*}$scan_clock -max 4000 [get_ports {scan_en scan_in* core_rst_n hresetn}]
set_input_delay {*}$scan_clock -min 0 [get_ports {scan_en scan_in* core_rst_n hresetn}]
set_output_delay {*}$scan_clock -max 4000 [get_ports scan_out*]
set_output_delay {*}$scan_clock -min 0 [get_ports scan_out*]

# functional pins, captured on scan_clk
set_input_delay {*}$scan_clock -max 4000 [get_ports {seg_valid seg_data* seg_side* name_ready hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set_input_delay {*}$scan_clock -min 0 [get_ports {seg_valid seg_data* seg_side* name_ready hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set_output_delay {*}$scan_clock -max 4000 [get_ports {seg_ready name_valid name_data* name_last hreadyout hresp hrdata*}]
set_output_delay {*}$scan_clock -min 0 [get_ports {seg_ready name_valid name_data* name_last hreadyout hresp hrdata*}]

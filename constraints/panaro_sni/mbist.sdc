create_clock -name core_clk -period 889 [get_ports core_clk]
create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 25 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# memory BIST mode
# test_mode low: the clock muxes pass core_clk and hclk, and the reset synchronizers drive the resets
set_case_analysis 0 [get_ports test_mode]
# scan is idle in this mode, so the scan flops and clock gates take their functional inputs
set_case_analysis 0 [get_ports scan_en]
# the tester holds the scan clock low outside shift
set_case_analysis 0 [get_ports scan_clk]
# the BIST mode register stays set for the whole run, so the SRAM collars pass the controllers' inputs;
# its flop has an inverted output once mapped, so the value depends on the pin
foreach pin [get_pins -of_objects [get_cells u_regs.bist_mode*] -filter "direction == output"] {
    set_case_analysis [expr {[string match *QN [get_full_name $pin]] ? 0 : 1}] $pin
}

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

# crossings between the fabric and core clocks
# the request and acknowledge pass two-flop synchronizers, and the held address, data and direction are
# read only after the request has crossed; one period of the receiving clock bounds each path
set_max_delay 889 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
set_max_delay 2000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# resets
# both reset pins are asynchronous and reach only the synchronizers' clear pins in this mode
set_max_delay 889 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports hresetn]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival core_clk]
set fabric_clock [at_mean_arrival hclk]

# reset pins, counted from the edge at the clock pin of the clock that each synchronizer releases on,
# since their bound above leaves clock latency out
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]

# segment stream, south edge
set_input_delay {*}$core_clock -max 355 [get_ports {seg_valid seg_data* seg_side*}]
set_input_delay {*}$core_clock -min 0 [get_ports {seg_valid seg_data* seg_side*}]
set_output_delay {*}$core_clock -max 355 [get_ports seg_ready]
set_output_delay {*}$core_clock -min 0 [get_ports seg_ready]

# name stream, north edge
set_input_delay {*}$core_clock -max 445 [get_ports name_ready]
set_input_delay {*}$core_clock -min 0 [get_ports name_ready]
set_output_delay {*}$core_clock -max 445 [get_ports {name_valid name_data* name_last}]
set_output_delay {*}$core_clock -min 0 [get_ports {name_valid name_data* name_last}]

# AHB-Lite, west edge
set_input_delay {*}$fabric_clock -max 900 [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set_input_delay {*}$fabric_clock -min 0 [get_ports {hsel haddr* htrans* hwrite hsize* hburst* hprot* hwdata* hready}]
set_output_delay {*}$fabric_clock -max 900 [get_ports {hreadyout hresp hrdata*}]
set_output_delay {*}$fabric_clock -min 0 [get_ports {hreadyout hresp hrdata*}]

# scan ports, west edge
# scan_en low gates every chain port, so these budgets only keep the ports constrained; they are the
# segment stream's
set_input_delay {*}$core_clock -max 355 [get_ports scan_in*]
set_input_delay {*}$core_clock -min 0 [get_ports scan_in*]
set_output_delay {*}$core_clock -max 355 [get_ports scan_out*]
set_output_delay {*}$core_clock -min 0 [get_ports scan_out*]

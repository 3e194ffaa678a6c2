source [file join [file dirname [info script]] setup.tcl]
flow_load netlist

source $flow_dir/$level/floorplan.tcl
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
source $flow_dir/$level/pdn.tcl
pdngen

foreach plan $pin_plan {
    place_edge_pins {*}$plan
}

scan_swap_flops

flow_report floorplan
flow_save floorplan

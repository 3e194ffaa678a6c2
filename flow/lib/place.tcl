source [file join [file dirname [info script]] setup.tcl]
flow_load floorplan
source $flow_dir/$level/place.tcl

global_placement -timing_driven -density $place_density

# chains follow the first placement, then every port gets its own buffer and the cells settle around
# the new wires
scan_stitch $scan_edge
buffer_ports
buffer_bare_inputs BUFx4_ASAP7_75t_L
global_placement -timing_driven -incremental -density $place_density

estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement
flow_gate place

estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format end > $build/place.setup.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 >> $build/place.setup.rpt
flow_report place
flow_save place

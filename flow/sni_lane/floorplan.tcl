set row_height 0.27
set site_width 0.054
set height [expr {$core_rows * $row_height}]

# outline: rows at 53% cells around the register files' and valid maps' footprints with their halos
set data_width 8.36
set data_height 33.6
set valid_height 28.0
set column [expr {$data_width + $macro_halo}]
set centre_area [expr {(2 * $data_width + 2 * $macro_halo) * ($valid_height + 2 * $macro_halo)}]
set column_area [expr {2 * $column * (4 * $data_height + 2 * $macro_halo)}]
set width [expr {([std_cell_area] / $utilization + $column_area + $centre_area) / $height}]
set width [expr {ceil($width / $site_width / 2) * 2 * $site_width}]
set die_width [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
source $platform/openRoad/make_tracks.tcl
utl::info FLW 20 [format "lane outline %.3f x %.3f um, cells %.0f um2" $die_width $die_height [std_cell_area]]

# bank 0 on the west edge mirrored so its pins face east, bank 1 on the east edge facing west
set bottom [expr {$core_margin + round(($height - 4 * $data_height) / 2 / $row_height) * $row_height}]
# both pin edges stand 0.028 um past a line of the 0.144 um via grid, which routed clean in either
# orientation; at 0.06 past it the mirrored column left M4 spacing faults at nearly every pin
set grid 0.144
set phase 0.028
set east [expr {floor(($core_margin + $width - $data_width - $phase) / $grid) * $grid + $phase}]
set west_edge [expr {ceil(($core_margin + $data_width - $phase) / $grid) * $grid + $phase}]
set west [expr {$west_edge - $data_width}]
foreach {pattern x orient} [list $bank0_data $west MY $bank1_data $east R0] {
    set y $bottom
    foreach inst [macro_insts fakeregfile_128x64] {
        if {[string match $pattern [$inst getName]]} {
            place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
            set y [expr {$y + $data_height}]
        }
    }
}

# valid maps back to back at mid height, each facing its own bank, pin edges at the columns' phase
set middle [expr {$core_margin + $width / 2}]
set valid_west [expr {floor(($middle - $data_width - $phase) / $grid) * $grid + $phase}]
set valid_east [expr {ceil(($valid_west + 2 * $data_width - $phase) / $grid) * $grid + $phase - $data_width}]
set valid_y [expr {$core_margin + round(($height - $valid_height) / 2 / $row_height) * $row_height}]
foreach {pattern x orient} [list $bank0_valid $valid_west R0 $bank1_valid $valid_east MY] {
    foreach inst [macro_insts fakeregfile_64x64] {
        if {[string match $pattern [$inst getName]]} {
            place_macro -macro_name [$inst getName] -location [list $x $valid_y] -orientation $orient
        }
    }
}

# the register files bring about 7 pins a micron to their pin edges, on every M4 track there
keep_pin_edges_clear 5.0

# pins, placed once the grid stands
set pin_plan {}

# south edge: dispatch bus with a chain's scan pair after each equal share, clock and controls in the middle
set low [expr {$core_margin + $column}]
set high [expr {$core_margin + $width - $column}]
set beat [concat [bus_ports disp_data*] [bus_ports disp_side*]]
set chains [llength [bus_ports scan_in*]]
set south {}
set bits [llength $beat]
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $bits / $chains}]
    set last [expr {($chain + 1) * $bits / $chains - 1}]
    lappend south {*}[lrange $beat $first $last] "scan_in\[$chain\]" "scan_out\[$chain\]"
    if {$chain == $chains / 2 - 1} {
        lappend south disp_valid disp_credit core_clk scan_en
    }
}
lappend pin_plan [list $south south M5 $low $high]

# north edge: result bus
set north [concat [bus_ports res_data*] [bus_ports res_meta*] \
    res_valid res_seq res_record [bus_ports res_ctx*] res_slot res_grant slot_free [bus_ports slot_free_ctx*]]
lappend pin_plan [list $north north M5 $low $high]

# west edge: register bus, BIST and reset, which come from the west column
set west_ports [concat core_rst_n lreg_valid lreg_write [bus_ports lreg_addr*] [bus_ports lreg_wdata*] \
    [bus_ports lreg_rdata*] bist_mode bist_start bist_done [bus_ports bist_fail*]]
lappend pin_plan [list $west_ports west M6 [expr {$core_margin + 10}] [expr {$core_margin + $height - 10}]]

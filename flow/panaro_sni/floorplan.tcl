set row_height 0.27
set site_width 0.054
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc on_rows {value} { expr {round($value / $::row_height) * $::row_height} }
proc on_sites {value} { expr {round($value / $::site_width) * $::site_width} }

# outline: west column, four lanes with their channels, and the strips above and below
set lanes [macro_insts sni_lane]
set lane_master [[lindex $lanes 0] getMaster]
set lane_width [expr {double([$lane_master getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master getHeight]) / $dbu}]
set bank_height [expr {double([[[ord::get_db] findMaster fakeram7_256x256] getHeight]) / $dbu}]
set store_height [expr {double([[[ord::get_db] findMaster fakeram7_64x256] getHeight]) / $dbu}]

# Each strip holds its macros with their halos and a band for the east-west wires that cross the middle
# of the die, since over a lane only M7 (north to south) is free and over an SRAM only M6 runs east to
# west. The band takes what the macro's M6 cannot carry, at the horizontal tracks of M2, M4 and M6 a
# micron, of which the router's adjustment, the rails and the straps leave 65%, filled to 70%.
set usable 0.65
set fill 0.70
set tracks_m6 [expr {1.0 / 0.064}]
set tracks_all [expr {1.0 / 0.036 + 1.0 / 0.048 + 1.0 / 0.064}]
proc crossing_band {wires macro_height} {
    set over [expr {$macro_height * $::tracks_m6 * $::usable}]
    expr {max(0.0, $wires - $over) / ($::tracks_all * $::usable * $::fill)}
}
# wires across the die's middle in run r24: 1,530 in the south strip (staging read data and the
# dispatch buses) and 800 in the north strip (the result buses); the name store's result buffers of four
# transfers a lane put 3,150 nets across the middle against 3,018 tracks in run r36, so the north strip
# takes 400 more
set south_crossing 1530
set north_crossing 1200
set south_strip [on_rows [expr {2 * $macro_halo + $bank_height + [crossing_band $south_crossing $bank_height]}]]
set north_strip [on_rows [expr {max(2 * $macro_halo + $store_height + [crossing_band $north_crossing $store_height], $fuse_square + $macro_halo)}]]
utl::info FLW 23 [format "south strip %.2f um, north strip %.2f um" $south_strip $north_strip]
set east_margin 4.0
set width [on_sites [expr {$west_column + 4 * $lane_width + 3 * $channel + $east_margin}]]
set height [on_rows [expr {$south_strip + $lane_height + $north_strip}]]
set die_width [expr {$width + 2 * $core_margin}]
set die_height [expr {$height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $width}] [expr {$core_margin + $height}]]
source $platform/openRoad/make_tracks.tcl
utl::info FLW 21 [format "top outline %.3f x %.3f um, cells %.0f um2" $die_width $die_height [std_cell_area]]

# lanes west to east in one row above the south strip
set lane_y [expr {$core_margin + $south_strip}]
set x [on_sites [expr {$core_margin + $west_column}]]
foreach lane $lanes {
    place_macro -macro_name [$lane getName] -location [list $x $lane_y] -orientation R0
    set x [on_sites [expr {$x + $lane_width + $channel}]]
}
set lanes_left [expr {$core_margin + $west_column}]
set lanes_right [expr {$x - $channel}]
set centre [on_sites [expr {($lanes_left + $lanes_right) / 2}]]

# staging banks back to back below the lanes, each facing its half of the row; both pin edges keep one
# phase of the 0.144 um via grid, as in the lane
set grid 0.144
set bank_width 33.25
set bank_y [on_rows [expr {$core_margin + $macro_halo}]]
set west_bank [expr {$centre - $bank_width}]
set phase [expr {$west_bank - floor($west_bank / $grid) * $grid}]
# the banks' M4 obstructions reach their backs, so a 28 nm seam broke M4 spacing: four grid steps apart
set east_edge [expr {ceil(($centre + $bank_width - $phase) / $grid) * $grid + $phase + 4 * $grid}]
set banks [macro_insts fakeram7_256x256]
place_macro -macro_name [[lindex $banks 0] getName] -location [list $west_bank $bank_y] -orientation R0
place_macro -macro_name [[lindex $banks 1] getName] -location [list [expr {$east_edge - $bank_width}] $bank_y] -orientation MY

# name store in the north strip, above the middle of the lane row
set store [lindex [macro_insts fakeram7_64x256] 0]
set store_y [on_rows [expr {$core_margin + $height - $macro_halo - $store_height}]]
place_macro -macro_name [$store getName] -location [list [expr {$centre - 33.25 / 2}] $store_y] -orientation R0

# fuse bank's corner: no cells and no wires on M1 to M7
set fuse_left [expr {$die_width - $fuse_square}]
set fuse_bottom [expr {$die_height - $fuse_square}]
create_blockage -region [list $fuse_left $fuse_bottom $die_width $die_height]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    odb::dbObstruction_create [ord::get_db_block] [[ord::get_db_tech] findLayer $layer] \
        [expr {round($fuse_left * $dbu)}] [expr {round($fuse_bottom * $dbu)}] \
        [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]
}
foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMax] > round($fuse_bottom * $dbu) && [$box xMax] > round($fuse_left * $dbu)} {
        set sites [expr {([$box xMax] - round(($fuse_left - $macro_halo) * $dbu)) / [$row getSpacing]}]
        set name [$row getName]
        set site [$row getSite]
        set origin [$row getOrigin]
        set orient [$row getOrient]
        set count [expr {[$row getSiteCount] - $sites}]
        odb::dbRow_destroy $row
        odb::dbRow_create [ord::get_db_block] $name $site {*}$origin $orient HORIZONTAL $count [$site getWidth]
    }
}

# pins, placed once the grid stands
set pin_plan {}
set south [concat seg_valid seg_ready [bus_ports seg_data*] [bus_ports seg_side*] core_clk core_rst_n]
lappend pin_plan [list $south south M5 [expr {$centre - 120}] [expr {$centre + 120}]]
set north [concat name_valid name_ready [bus_ports name_data*] name_last]
lappend pin_plan [list $north north M5 [expr {$centre - 40}] [expr {$centre + 40}]]
set west [concat hclk hresetn hsel [bus_ports haddr*] [bus_ports htrans*] hwrite [bus_ports hsize*] \
    [bus_ports hburst*] [bus_ports hprot*] [bus_ports hwdata*] hready hreadyout hresp [bus_ports hrdata*] \
    scan_clk scan_en test_mode [bus_ports scan_in*] [bus_ports scan_out*]]
lappend pin_plan [list $west west M4 [expr {$core_margin + 10}] [expr {$core_margin + $height - 10}]]

set place_density 0.62
set setup_margin 10

# the clock muxes stay single cells, so that each clock keeps one root; setup repair would otherwise
# clone them as gates on the scan clock's constant input
foreach mux {u_clk_rst.u_core_clock_mux.u_mux u_clk_rst.u_fabric_clock_mux.u_mux} {
    [[ord::get_db_block] findInst $mux] setDoNotTouch 1
}

# the top's own chains meet their ports through AND gates with scan_en, as the lanes' chains do in the
# RTL, so that outside shift no functional flop reaches scan_out and scan_in reaches no flop
proc scan_gate {net inst name} {
    set block [ord::get_db_block]
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_L] $name]
    set gated [odb::dbNet_create $block ${name}_y]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [port_net scan_en]
    [$gate findITerm Y] connect $gated
    $gate setLocation {*}[$inst getLocation]
    $gate setPlacementStatus PLACED
    return $gated
}

rename scan_stitch scan_stitch_by_location
proc scan_stitch {edge} {
    scan_stitch_by_location $edge
    set block [ord::get_db_block]
    set gated 0
    foreach port [bus_ports scan_in*] {
        set index [string range $port [string first "\[" $port] end]
        set head [[$block findBTerm $port] getNet]
        set first {}
        foreach iterm [$head getITerms] {
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend first $iterm
            }
        }
        # a lane's chain passes the RTL's gates instead
        if {[llength $first] != 1} {
            continue
        }
        set first [lindex $first 0]
        $first disconnect
        $first connect [scan_gate $head [$first getInst] scan_in_gate_[string trim $index {[]}]]

        set out [$block findBTerm scan_out$index]
        set tail [$out getNet]
        foreach iterm [$tail getITerms] {
            if {[[$iterm getMTerm] getName] eq "QN"} {
                set last [$iterm getInst]
            }
        }
        $out disconnect
        $out connect [scan_gate $tail $last scan_out_gate_[string trim $index {[]}]]
        incr gated
    }
    utl::info FLW 13 "gated $gated chains at their ports"
}

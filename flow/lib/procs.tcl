proc flow_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        uplevel #0 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}

proc flow_constraints {} {
    read_sdc $::env(FLOW_SDC)
    source $::platform/setRC.tcl
    set_wire_rc -clock -layer M5
    set_dont_use $::dont_use
}

# stages behind the clock tree read the constraints with the tree built, so that port budgets count
# from the registers' mean clock arrival
proc flow_load {previous} {
    if {$previous in {cts route eco final}} {
        set ::clock_tree_built 1
    }
    if {$previous eq "netlist"} {
        read_verilog $::env(FLOW_NETLIST)
        link_design $::level
    } else {
        read_db $::build/$previous.odb
    }
    flow_constraints
    if {$previous ne "netlist"} {
        set_routing_layers -signal M2-$::top_layer -clock M4-$::top_layer
    }
    flow_hook setup
}

# each stage leaves its database, a DEF for OpenROAD and sign-off, and a netlist without the physical cells
proc flow_save {stage} {
    write_db $::build/$stage.odb
    write_def $::build/$stage.def
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match DECAP* [$master getName]]} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $::build/$stage.v
}

# stretches of an edge clear of the supply wires on a layer
proc free_stretches {layer across from to} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set clearance 0.1
    set taken {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
                    continue
                }
                if {$across eq "y"} {
                    lappend taken [list [expr {double([$box yMin]) / $dbu - $clearance}] [expr {double([$box yMax]) / $dbu + $clearance}]]
                } else {
                    lappend taken [list [expr {double([$box xMin]) / $dbu - $clearance}] [expr {double([$box xMax]) / $dbu + $clearance}]]
                }
            }
        }
    }
    set free {}
    set start $from
    foreach band [lsort -real -index 0 $taken] {
        lassign $band low high
        if {$high <= $start || $low >= $to} {
            continue
        }
        if {$low > $start} {
            lappend free [list $start $low]
        }
        set start [expr {max($start, $high)}]
    }
    if {$start < $to} {
        lappend free [list $start $to]
    }
    return $free
}

# ports spread evenly in their given order along one edge, on a layer's tracks and clear of its supply wires
proc place_edge_pins {ports edge layer from to} {
    set count [llength $ports]
    if {$count == 0} {
        return
    }
    set die [ord::get_die_area]
    set across [expr {$edge in {south north} ? "x" : "y"}]
    set stretches [free_stretches $layer $across $from $to]
    set length 0.0
    foreach stretch $stretches {
        set length [expr {$length + [lindex $stretch 1] - [lindex $stretch 0]}]
    }
    set step [expr {$length / $count}]
    set along [expr {$step / 2.0}]
    foreach port $ports {
        set offset $along
        foreach stretch $stretches {
            lassign $stretch low high
            if {$offset < $high - $low} {
                break
            }
            set offset [expr {$offset - ($high - $low)}]
        }
        set position [expr {$low + $offset}]
        switch $edge {
            south { set location [list $position [lindex $die 1]] }
            north { set location [list $position [lindex $die 3]] }
            west { set location [list [lindex $die 0] $position] }
            east { set location [list [lindex $die 2] $position] }
        }
        place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
        set along [expr {$along + $step}]
    }
}

# port names of a bus or scalar, lowest bit first
proc bus_ports {pattern} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        if {[string match $pattern $name]} {
            lappend names $name
        }
    }
    lsort -dictionary $names
}

# logic cells without taps and fill; plain flops count as the scan twins that replace them
proc std_cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set twin [scan_twin $master]
        if {$twin ne ""} {
            set master $twin
        }
        if {[$master isCore] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {$area / $dbu / $dbu}
}

proc macro_insts {master_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $master_pattern [[$inst getMaster] getName]]} {
            lappend found [list [$inst getName] $inst]
        }
    }
    lmap entry [lsort -dictionary -index 0 $found] { lindex $entry 1 }
}

proc row_area {} {
    set area 0.0
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        set area [expr {$area + double([$box dx]) * [$box dy]}]
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    expr {$area / $dbu / $dbu}
}

proc flow_report {stage} {
    set cells [std_cell_area]
    set rows [row_area]
    set file [open $::build/$stage.summary w]
    puts $file [format "std_cell_area_um2 %.1f" $cells]
    puts $file [format "row_area_um2 %.1f" $rows]
    puts $file [format "utilization_pct %.1f" [expr {$rows > 0 ? 100.0 * $cells / $rows : 0}]]
    set die [ord::get_die_area]
    puts $file [format "die_um %.3f %.3f" [expr {[lindex $die 2] - [lindex $die 0]}] [expr {[lindex $die 3] - [lindex $die 1]}]]
    if {$stage ne "floorplan" && $stage ne "pdn"} {
        puts $file [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
        puts $file [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
        puts $file [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
    }
    close $file
}

# a placed design stops the flow on an illegal placement, an open supply or an unconstrained end
proc flow_gate {stage} {
    check_placement -verbose
    foreach net {VDD VSS} {
        check_power_grid -net $net
    }
    set report $::build/$stage.constraints.rpt
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay > $report
    set file [open $report]
    set text [string trim [read $file]]
    close $file
    if {$text ne ""} {
        utl::error FLW 40 "constraints leave gaps, see $report"
    }
}

# a band clear of cells beside each macro's pin edge, so that the pins' wires can fan out
proc keep_pin_edges_clear {width} {
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set band [expr {round($width * $dbu)}]
    set core [$block getCoreArea]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set sum 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            set pin [$iterm getBBox]
            set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
            incr count
        }
        if {$count == 0} {
            continue
        }
        if {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0} {
            set x1 [expr {max([$core xMin], [$box xMin] - $band)}]
            set x2 [$box xMin]
        } else {
            set x1 [$box xMax]
            set x2 [expr {min([$core xMax], [$box xMax] + $band)}]
        }
        if {$x2 > $x1} {
            # soft, since the row ends' end caps and taps stand inside the band
            set blockage [odb::dbBlockage_create $block $x1 [$box yMin] $x2 [$box yMax]]
            $blockage setSoft
        }
    }
}

# extracted wires for the timer; the constraints are read again, since the port budgets count from the
# registers' mean clock arrival, which the wires move
proc flow_extract {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules -for_timing
    flow_constraints
}

# inputs that buffer_ports passes by (constants under case analysis, clocks into a mux) get a buffer too
proc buffer_bare_inputs {cell} {
    set block [ord::get_db_block]
    set index 0
    foreach term [$block getBTerms] {
        set net [$term getNet]
        if {[$term getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        set bare 0
        foreach iterm [$net getITerms] {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set bare 1
            }
        }
        if {$bare} {
            insert_buffer -net [$net getName] -buffer_cell $cell -buffer_name port_buffer_$index -net_name port_net_$index
            incr index
        }
    }
    utl::info FLW 12 "buffered $index more inputs"
}

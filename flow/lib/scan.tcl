# scan twin of a plain rising-edge flop, or empty
proc scan_twin {master} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [$master getName] -> size vt]} {
        return [[$master getLib] findMaster SDFHx${size}_ASAP7_75t_$vt]
    }
    return ""
}

proc port_net {name} {
    set block [ord::get_db_block]
    set term [$block findBTerm $name]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $term connect $net
    }
    return $net
}

# every plain flop becomes its scan twin in place; SE goes to scan_en, SI stays open until stitching
proc scan_swap_flops {} {
    set block [ord::get_db_block]
    set enable [port_net scan_en]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [$inst getMaster]]
        if {$twin eq ""} {
            continue
        }
        set name [$inst getName]
        set location [$inst getLocation]
        set orient [$inst getOrient]
        set status [$inst getPlacementStatus]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        if {$status ne "NONE"} {
            $scan setOrient $orient
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
        incr swapped
    }
    utl::info FLW 10 "swapped $swapped flops to scan flops"
}

# scan inputs that nothing reads yet; those that pass straight to a block's chains are taken
proc scan_free_ports {} {
    set free {}
    foreach port [bus_ports scan_in*] {
        set net [[[ord::get_db_block] findBTerm $port] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
            lappend free $port
        }
    }
    return $free
}

proc scan_flops {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# the chain's last flop drives scan_out, so a synchronizer's first stage moves one place up
proc scan_chain_tail {chain} {
    set last [lindex $chain end]
    foreach pattern $::sync_first_stages {
        if {[string match $pattern [$last getName]] && [llength $chain] > 1} {
            return [lreplace $chain end-1 end $last [lindex $chain end-1]]
        }
    }
    return $chain
}

# name of the clock at a flop's clock pin in the constraints read, or empty
proc flop_clock {inst} {
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] == 0} {
        return ""
    }
    get_name [lindex $clocks 0]
}

# flops of the chain's first clock go first and the others follow in their own groups; where the clock
# changes, a latch that is open while the launching clock is low holds the bit over the skew between trees
proc scan_order_by_clock {order} {
    set groups {}
    foreach inst $order {
        dict lappend groups [flop_clock $inst] $inst
    }
    set sorted {}
    foreach clock [lsort [dict keys $groups]] {
        lappend sorted [dict get $groups $clock]
    }
    return $sorted
}

proc scan_lockup {after name} {
    set block [ord::get_db_block]
    set master [[[$after getMaster] getLib] findMaster DLLx1_ASAP7_75t_L]
    if {$master eq "NULL"} {
        set master [[ord::get_db] findMaster DLLx1_ASAP7_75t_L]
    }
    set latch [odb::dbInst_create $block $master $name]
    [$latch findITerm CLK] connect [[$after findITerm CLK] getNet]
    [$latch findITerm D] connect [[$after findITerm QN] getNet]
    set out [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $out
    $latch setLocation {*}[$after getLocation]
    $latch setPlacementStatus PLACED
    return $out
}

# chains by location: the flops are cut into strips of equal count, one per chain in the order of
# its ports along the edge, and each chain runs out along one half of its strip and back along the other
proc scan_stitch {edge} {
    set block [ord::get_db_block]
    set inputs [scan_free_ports]
    set chains [llength $inputs]
    set across [expr {$edge in {south north} ? 0 : 1}]
    set along [expr {1 - $across}]

    set ranked {}
    foreach port $inputs {
        set box [[$block findBTerm $port] getBBox]
        lappend ranked [list $port [expr {$across == 0 ? [$box xMin] : [$box yMin]}]]
    }
    set ports [lmap entry [lsort -real -index 1 $ranked] { lindex $entry 0 }]

    set flops [lmap inst [scan_flops] { list $inst {*}[inst_center $inst] }]
    set flops [lsort -integer -index [expr {1 + $across}] $flops]
    set total [llength $flops]
    set inward [expr {$edge in {south west} ? "-increasing" : "-decreasing"}]
    set outward [expr {$edge in {south west} ? "-decreasing" : "-increasing"}]

    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set strip [lrange $flops $first $last]
        set half [expr {[llength $strip] / 2}]
        set out [lsort -integer $inward -index [expr {1 + $along}] [lrange $strip 0 [expr {$half - 1}]]]
        set back [lsort -integer $outward -index [expr {1 + $along}] [lrange $strip $half end]]
        set groups [scan_order_by_clock [lmap entry [concat $out $back] { lindex $entry 0 }]]
        set groups [lreplace $groups end end [scan_chain_tail [lindex $groups end]]]

        set port [lindex $ports $chain]
        set index [string range $port [string first "\[" $port] end]
        set previous [port_net $port]
        set length 0
        foreach group $groups {
            if {$length > 0} {
                set previous [scan_lockup $last "scan_lockup_${chain}_$length"]
            }
            foreach inst $group {
                [$inst findITerm SI] connect $previous
                set previous [[$inst findITerm QN] getNet]
                if {$previous eq "NULL"} {
                    set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                    [$inst findITerm QN] connect $previous
                }
                set last $inst
                incr length
            }
        }
        scan_connect_output "scan_out$index" $previous
        utl::info FLW 11 "chain $chain from $port: $length flops in [llength $groups] clock groups"
    }
}

# scan_out leaves the tie cell of the netlist and joins the chain's last net
proc scan_connect_output {port net} {
    set block [ord::get_db_block]
    set term [$block findBTerm $port]
    set old [$term getNet]
    if {$old ne "NULL"} {
        $term disconnect
        set loads 0
        foreach iterm [$old getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$old getBTerms]] == 0} {
            foreach iterm [$old getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $old
        }
    }
    $term connect $net
}

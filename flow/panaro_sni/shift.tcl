set shift_hold_margin 5
# sign-off read the fabric-to-core shift paths at the fast corner 17 to 19 ps tighter than this stage did
# in run r18 (capture clock later on the long core tree); a margin of 25 ps on every endpoint (run r20)
# took 2,819 hold buffers, some on the name stream's setup paths, so only paths launched on the fabric
# branch get it, by delay buffers at their ends
# Flat timing of r22 with sign-off's parasitics read u_regs.access_addr[9] at -6.5 ps where this flow read
# +15.6 ps: the core tree's leaves came 20 ps later at the fast corner, so the margin is 45 ps
set shift_crossing_margin 45
set shift_crossing_cell BUFx2_ASAP7_75t_R
# the output ports' hold budget counts from the mean clock arrival, which flat timing takes over the lanes'
# registers too: their deeper trees put it 30 ps later than over the top's own registers (run r24), so
# hrdata read +8.9 ps here and -21.5 ps in flat timing at the fast corner
set shift_port_margin 45
set shift_port_step 10

# registers behind a clock root, through the tree's buffers and inverters
proc clock_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|INV|CKINV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend sinks {*}[clock_sinks [$output getNet]]
                }
            }
        } elseif {[[$iterm getMTerm] getName] in {CLK clk}} {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

# in shift both muxes pass scan_clk, but the fabric tree is short and the core tree spans the lanes; a
# delay line on the scan clock's fabric branch brings the fabric registers to the core's mean arrival,
# since hold repair alone would have to add that difference to the register crossing, which function
# mode bounds at one core period
set mux [[ord::get_db_block] findInst u_clk_rst.u_fabric_clock_mux.u_mux]
set fabric_sinks [clock_sinks [[$mux findITerm Y] getNet]]
set sinks [get_pins $fabric_sinks]
set target [mean_clock_arrival scan_clk slow]
set fabric 0.0
set stages 0
$mux setDoNotTouch 0
while {$stages < 120} {
    set fabric [expr {[tcl::mathop::+ {*}[lmap pin $sinks { get_property $pin arrival_max_rise }]] / [llength $sinks]}]
    if {$fabric >= $target - 10} {
        break
    }
    set buffer [insert_buffer -load_pins [get_pins u_clk_rst.u_fabric_clock_mux.u_mux/A2] -buffer_cell BUFx2_ASAP7_75t_R \
        -buffer_name shift_balance -net_name shift_balance]
    [[ord::get_db_block] findInst [get_full_name $buffer]] setDoNotTouch 1
    incr stages
}
$mux setDoNotTouch 1
utl::info FLW 15 [format "fabric branch of the scan clock: %d stages, fabric registers at %.1f ps against a mean of %.1f ps" \
    $stages $fabric $target]

# fabric-to-core ends below the crossing margin get a buffer at the end, up to three rounds; in function
# mode these paths are the AHB transfer's qualified crossings, which have a core period to spare
proc shift_after_repair {} {
    set fabric [dict create]
    foreach pin $::fabric_sinks {
        # the database escapes brackets in names (u_ahb.hrdata\[4\]...), which timing reports do not
        dict set fabric [string map {\\ {}} [string range $pin 0 [expr {[string last / $pin] - 1}]]] 1
    }
    set added 0
    for {set round 0} {$round < 3} {incr round} {
        set ends {}
        foreach d [get_pins -hierarchical */D] {
            set hold [get_property $d slack_min]
            if {$hold eq "INF" || $hold >= $::shift_crossing_margin} {
                continue
            }
            set path [find_timing_paths -to $d -path_delay min]
            if {[catch {get_full_name [get_property [get_property $path startpoint] instance]} start]} {
                continue
            }
            if {[dict exists $fabric $start]} {
                lappend ends $d
            }
        }
        if {$ends eq {}} {
            break
        }
        foreach d $ends {
            insert_buffer -load_pins $d -buffer_cell $::shift_crossing_cell -buffer_name shift_crossing -net_name shift_crossing
            incr added
        }
    }
    utl::info FLW 19 "fabric-to-core shift ends: $added buffers for a hold margin of $::shift_crossing_margin ps"

    # output ports below the port margin get delay buffers ahead of their port buffer, one for each
    # buffer delay short
    set added 0
    for {set round 0} {$round < 3} {incr round} {
        set loads {}
        foreach port [get_ports -filter "direction == output" *] {
            set hold [get_property $port slack_min]
            if {$hold eq "INF" || $hold >= $::shift_port_margin} {
                continue
            }
            set driver [lindex [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == output"] 0]
            if {$driver eq ""} {
                continue
            }
            set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
            set count [expr {int(ceil(($::shift_port_margin - $hold) / $::shift_port_step))}]
            lappend loads $input $count
        }
        if {$loads eq {}} {
            break
        }
        # the port buffers are kept from repair, so each is released for the insertion and kept again
        foreach {input count} $loads {
            set port_buffer [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $input]]]
            $port_buffer setDoNotTouch 0
            for {set i 0} {$i < $count} {incr i} {
                insert_buffer -load_pins $input -buffer_cell $::shift_crossing_cell -buffer_name shift_port -net_name shift_port
                incr added
            }
            $port_buffer setDoNotTouch 1
        }
    }
    utl::info FLW 22 "output ports in shift: $added buffers for a hold margin of $::shift_port_margin ps"
}

source [file join [file dirname [info script]] procs.tcl]

set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
set setup_margin 5
set hold_margin 10

# setup repair takes a port's buffer out where that gains slack, so each signal port gets its buffer
# back here and keeps it through every later repair
set block [ord::get_db_block]
set rebuffered 0
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$term getName] in {core_clk hclk scan_clk}} {
        continue
    }
    if {[$term getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
                    -buffer_name port_rebuffer_$rebuffered -net_name port_renet_$rebuffered
                incr rebuffered
                break
            }
        }
    }
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            [$iterm getInst] setDoNotTouch 1
        }
    }
}
utl::info FLW 14 "buffered $rebuffered inputs again"

# lane boundary: the top's registers on each lane's dispatch and result pins take their clock from the
# net at the lane's clock pin, through a delay line that brings them to the lane's own registers, which
# the lane's view puts between its earliest and latest clock tree path. On the main tree they branched
# off 200 ps or more above the lane pin, and the derates on those unshared branches alone gave 30 ps of
# skew at the slow corner (run r24).
set boundary_lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set boundary_inputs {disp_valid disp_data* disp_side* res_grant slot_free*}
set boundary_outputs {disp_credit res_valid res_seq res_record res_ctx* res_slot res_data* res_meta*}
set boundary_levels 8
set boundary_root_cell BUFx12_ASAP7_75t_L
set boundary_cell BUFx4_ASAP7_75t_L
set boundary_repeater_cell BUFx8_ASAP7_75t_L
set boundary_repeater_step 80.0
set boundary_channel_offset 5.0
set boundary_stages_max 14
set boundary_cluster_cell BUFx6f_ASAP7_75t_L
set boundary_cluster_size 16
set boundary_cluster_diameter 40.0
set boundary_groups {}
# where in the view's range each group aims: the lane's input registers are its latest and its result
# registers its earliest (flat timing of run r24 at the fast corner: 177.6 and 160.0 ps inside the lane,
# against a range of 155.7 to 178.1), so the dispatch data aims at the latest and the result data at the
# earliest; the free groups mix both directions and aim at the middle
set boundary_aim {south,gated 1.0 north,gated 0.0 south,free 0.5 north,free 0.5}

proc boundary_view_latency {{corner SLOW}} {
    set file [open [lindex [split [string trim $::env(FLOW_BLOCK_LIBS_$corner)]] 0]]
    set text [read $file]
    close $file
    set values {}
    foreach kind {min max} {
        if {![regexp "timing_type\\s*:\\s*${kind}_clock_tree_path\\s*;\[^\"\]*\"(\[-0-9.e\]+)" $text match value]} {
            utl::error FLW 31 "the lane's $corner view gives no $kind clock tree path"
        }
        lappend values $value
    }
    return $values
}

proc is_register {inst} {
    expr {[$inst findITerm CLK] ne "NULL" && ![string match ICG* [[$inst getMaster] getName]] && ![[$inst getMaster] isBlock]}
}

# registers within a few cells of a lane pin, walking back from its inputs or on from its outputs
proc boundary_registers {pins direction} {
    set found [dict create]
    set front $pins
    for {set level 0} {$level < $::boundary_levels && $front ne {}} {incr level} {
        set next {}
        foreach iterm $front {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {[[$inst getMaster] isBlock]} {
                    continue
                }
                if {$direction eq "back" && [$other isOutputSignal]} {
                    if {[is_register $inst]} {
                        dict set found [$inst getName] $inst
                    } else {
                        foreach input [$inst getITerms] {
                            if {[$input isInputSignal]} {
                                lappend next $input
                            }
                        }
                    }
                } elseif {$direction eq "on" && [$other isInputSignal]} {
                    if {[is_register $inst]} {
                        if {[[$other getMTerm] getName] eq "D"} {
                            dict set found [$inst getName] $inst
                        }
                    } elseif {![string match ICG* [[$inst getMaster] getName]]} {
                        foreach output [$inst getITerms] {
                            if {[$output isOutputSignal]} {
                                lappend next $output
                            }
                        }
                    }
                }
            }
        }
        set front $next
    }
    dict values $found
}

proc clock_driver {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        return NULL
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return $other
        }
    }
    return NULL
}

# the clock gate above a register, through the tree's buffers, or the register's own clock pin
proc clock_unit {register} {
    set iterm [$register findITerm CLK]
    set pin $iterm
    while {1} {
        set driver [clock_driver $pin]
        if {$driver eq "NULL"} {
            return $iterm
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [$inst findITerm CLK]
        }
        if {![regexp {^(BUF|INV)} $master]} {
            return $iterm
        }
        set pin [$inst findITerm A]
    }
}

# register clock pins below a clock pin, through buffers and gates
proc clock_leaves {iterm} {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_register $inst]} {
        return [list $iterm]
    }
    set leaves {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
            continue
        }
        foreach load [[$output getNet] getITerms] {
            if {[$load isInputSignal] && [[$load getMTerm] getName] in {A CLK}} {
                lappend leaves {*}[clock_leaves $load]
            }
        }
    }
    return $leaves
}

proc sta_pin {iterm} {
    get_pins [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc mean_arrival {iterms kind} {
    set sum 0.0
    foreach iterm $iterms {
        set sum [expr {$sum + [get_property [sta_pin $iterm] $kind]}]
    }
    expr {$sum / [llength $iterms]}
}

# the line's way from its first buffer to the registers: straight, or up the channel beside the lane
# where the registers lie beyond the lane's south edge, since no cell can stand over the lane
proc line_path {buffer x y lane} {
    lassign [$buffer getLocation] root_x root_y
    set box [$lane getBBox]
    if {$y <= [$box yMin]} {
        return [list [list $root_x $root_y] [list $x $y]]
    }
    set offset [expr {round($::boundary_channel_offset * [[ord::get_db_tech] getDbUnitsPerMicron])}]
    set west [expr {[$box xMin] - $offset}]
    set east [expr {[$box xMax] + $offset}]
    set core [[ord::get_db_block] getCoreArea]
    set channel [expr {abs($x - $west) <= abs($x - $east) || $east > [$core xMax] ? $west : $east}]
    list [list $root_x $root_y] [list $channel $root_y] [list $channel $y] [list $x $y]
}

proc path_length {path} {
    set length 0.0
    foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    return $length
}

proc centroid {units} {
    set x 0.0
    set y 0.0
    foreach unit $units {
        lassign [[$unit getInst] getLocation] unit_x unit_y
        set x [expr {$x + $unit_x}]
        set y [expr {$y + $unit_y}]
    }
    list [expr {round($x / [llength $units])}] [expr {round($y / [llength $units])}]
}

# clock pins cut in halves across the wider side until each part holds a cluster's count and spans
# no more than its diameter
proc boundary_clusters {units} {
    set count [expr {int(ceil(double([llength $units]) / $::boundary_cluster_size))}]
    set xs [lmap unit $units { lindex [[$unit getInst] getLocation] 0 }]
    set ys [lmap unit $units { lindex [[$unit getInst] getLocation] 1 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set diameter [expr {$::boundary_cluster_diameter * [[ord::get_db_tech] getDbUnitsPerMicron]}]
    if {[llength $units] < 2 || ($count < 2 && max($width, $height) <= $diameter)} {
        return [list $units]
    }
    set count [expr {max(2, $count)}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -command [list apply {{axis a b} {
        expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
    }} $axis] $units]
    set cut [expr {round(double([llength $units]) * ($count / 2) / $count)}]
    concat [boundary_clusters [lrange $sorted 0 $cut-1]] [boundary_clusters [lrange $sorted $cut end]]
}

# repeaters evenly along the way, the last inserted nearest to the registers
proc place_line {line path} {
    set total [path_length $path]
    set count [llength $line]
    set i 0
    foreach inst $line {
        incr i
        set left [expr {$total * $i / $count}]
        foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
            set step [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
            if {$left <= $step || $to eq [lindex $path end]} {
                set share [expr {$step > 0 ? min(1.0, $left / $step) : 1.0}]
                $inst setLocation [expr {round([lindex $from 0] + ([lindex $to 0] - [lindex $from 0]) * $share)}] \
                    [expr {round([lindex $from 1] + ([lindex $to 1] - [lindex $from 1]) * $share)}]
                break
            }
            set left [expr {$left - $step}]
        }
    }
}

proc cts_after_tree {} {
    balance_lanes
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    lassign [boundary_view_latency] view_min view_max
    set master [[ord::get_db] findMaster $::boundary_root_cell]
    foreach lane_name $::boundary_lanes {
        set lane [$block findInst $lane_name]
        set lane_clock [$lane findITerm core_clk]
        # the lines branch off ahead of the lane's own driver, whose size the balance may change later
        set lane_net [[[lane_driver $lane_name] findITerm A] getNet]
        set middle [expr {([[$lane getBBox] yMin] + [[$lane getBBox] yMax]) / 2}]
        set inputs {}
        set outputs {}
        foreach iterm [$lane getITerms] {
            set name [[$iterm getMTerm] getName]
            foreach pattern $::boundary_inputs {
                if {[string match $pattern $name]} {
                    lappend inputs $iterm
                }
            }
            foreach pattern $::boundary_outputs {
                if {[string match $pattern $name]} {
                    lappend outputs $iterm
                }
            }
        }
        set registers [concat [boundary_registers $inputs back] [boundary_registers $outputs on]]

        # one group a side of the lane, gated and free registers apart, since a gate's subtree has a delay of its own
        set units [dict create]
        foreach register $registers {
            set unit [clock_unit $register]
            set side [expr {[lindex [[$unit getInst] getLocation] 1] < $middle ? "south" : "north"}]
            set kind [expr {[string match ICG* [[[$unit getInst] getMaster] getName]] ? "gated" : "free"}]
            dict set units "$side $kind" [[$unit getInst] getName] $unit
        }
        set pin_arrival [get_property [get_pins $lane_name/core_clk] arrival_max_rise]
        dict for {key members} $units {
            lassign $key side kind
            set aim [dict get $::boundary_aim $side,$kind]
            set target [expr {$pin_arrival + 1.05 * ($view_min + $aim * ($view_max - $view_min))}]
            set name ${lane_name}_${side}_${kind}_clock
            set sinks [dict values $members]
            set leaves {}
            foreach unit $sinks {
                lappend leaves {*}[clock_leaves $unit]
            }
            set net [odb::dbNet_create $block $name]
            $net setSigType CLOCK
            set buffer [odb::dbInst_create $block $master ${name}_root]
            [$buffer findITerm A] connect $lane_net
            [$buffer findITerm Y] connect $net
            # the line starts beside the lane's clock pin, so that the lane and its registers share the tree down to there
            set pin_box [$lane_clock getBBox]
            $buffer setLocation [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] [expr {[$pin_box yMin] - 2 * $dbu}]
            $buffer setPlacementStatus PLACED
            set old_nets {}
            foreach unit $sinks {
                lappend old_nets [$unit getNet]
                $unit disconnect
                $unit connect $net
            }

            # a tree buffer left without loads goes, with its net
            foreach old [lsort -unique $old_nets] {
                set loads 0
                set driver NULL
                foreach other [$old getITerms] {
                    if {[$other isInputSignal]} {
                        incr loads
                    } elseif {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    }
                }
                if {$loads == 0 && $driver ne "NULL" && [regexp {^BUF} [[$driver getMaster] getName]]} {
                    odb::dbInst_destroy $driver
                    odb::dbNet_destroy $old
                }
            }

            # repeaters every 80 um from the pin to the registers, some of which stand by the name store or
            # the staging banks, then delay stages beside the registers until they reach the lane's
            lassign [centroid $sinks] x y
            set repeaters [expr {int([path_length [line_path $buffer $x $y $lane]] / $dbu / $::boundary_repeater_step)}]
            set loads [lmap unit $sinks { sta_pin $unit }]
            set line {}
            for {set i 1} {$i <= $repeaters} {incr i} {
                set added [insert_buffer -load_pins $loads -buffer_cell $::boundary_repeater_cell -buffer_name ${name}_repeater -net_name ${name}_repeater]
                set inst [$block findInst [get_full_name $added]]
                lappend line $inst
                $inst setDoNotTouch 1
            }
            place_line $line [line_path $buffer $x $y $lane]
            set stages [expr {1 + $repeaters}]

            # the line ends in one driver for each cluster of nearby clock pins, at the cluster's centroid,
            # since one buffer on all 66 pins of a north free group gave them 129 ps of slew at the typical corner
            set clusters [boundary_clusters $sinks]
            set cluster_drivers {}
            if {[llength $clusters] > 1} {
                foreach cluster $clusters {
                    set added [insert_buffer -load_pins [lmap unit $cluster { sta_pin $unit }] -buffer_cell $::boundary_cluster_cell \
                        -buffer_name ${name}_cluster -net_name ${name}_cluster]
                    set inst [$block findInst [get_full_name $added]]
                    $inst setLocation {*}[centroid $cluster]
                    $inst setPlacementStatus PLACED
                    lappend cluster_drivers $inst
                }
                set loads [lmap inst $cluster_drivers { sta_pin [$inst findITerm A] }]
                incr stages
            }
            estimate_parasitics -placement
            set mean [mean_arrival $leaves arrival_max_rise]

            # a group that the line makes too late branches off one tree level higher, up to three
            set source $lane_net
            set level 0
            while {$mean > $target + 12.0 && $level < 3} {
                set driver [clock_driver [lindex [$source getITerms] 0]]
                if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
                    break
                }
                set above [clock_driver [[$driver getInst] findITerm A]]
                if {$above eq "NULL" || ![regexp {^BUF} [[[$above getInst] getMaster] getName]]} {
                    break
                }
                set source [[[$driver getInst] findITerm A] getNet]
                [$buffer findITerm A] disconnect
                [$buffer findITerm A] connect $source
                $buffer setLocation {*}[[$driver getInst] getLocation]
                place_line $line [line_path $buffer $x $y $lane]
                incr level
                estimate_parasitics -placement
                set mean [mean_arrival $leaves arrival_max_rise]
            }
            $buffer setDoNotTouch 1
            while {$mean < $target - 12.0 && $stages < $::boundary_stages_max} {
                set added [insert_buffer -load_pins $loads -buffer_cell $::boundary_cell -buffer_name ${name}_delay -net_name ${name}_delay]
                set inst [$block findInst [get_full_name $added]]
                $inst setLocation [expr {round($x)}] [expr {round($y)}]
                $inst setDoNotTouch 1
                incr stages
                estimate_parasitics -placement
                set mean [mean_arrival $leaves arrival_max_rise]
            }
            # the cluster drivers take don't-touch only now, since insert_buffer refuses a load under it
            foreach inst $cluster_drivers {
                $inst setDoNotTouch 1
            }
            utl::info FLW 32 [format "%s: %d clock pins in %d clusters, %d registers, %d stages from %d levels above the lane pin, mean arrival %.1f ps against %.1f (lane pin and view)" \
                $name [llength $sinks] [llength $clusters] [llength $leaves] $stages $level $mean $target]
            lappend ::boundary_groups [list $name $lane_name $leaves]
        }
    }
    foreach lane $::balance_lanes {
        balance_lane $lane "after the boundary lines"
    }
}

# each group's registers against the lane pin and the view's range, at both corners
proc cts_report {} {
    balance_report cts
    lassign [boundary_view_latency] view_min view_max
    lassign [boundary_view_latency FAST] fast_min fast_max
    set file [open $::build/cts.boundary.rpt w]
    foreach group $::boundary_groups {
        lassign $group name lane leaves
        set pin [get_pins $lane/core_clk]
        puts $file [format "%-32s registers %4d  late %.1f against %.1f to %.1f  early %.1f against %.1f to %.1f" $name [llength $leaves] \
            [mean_arrival $leaves arrival_max_rise] [expr {[get_property $pin arrival_max_rise] + $view_min}] \
            [expr {[get_property $pin arrival_max_rise] + $view_max}] \
            [mean_arrival $leaves arrival_min_rise] [expr {[get_property $pin arrival_min_rise] + $fast_min}] \
            [expr {[get_property $pin arrival_min_rise] + $fast_max}]]
    }
    close $file
}

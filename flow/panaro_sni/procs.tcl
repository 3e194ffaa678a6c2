# tree balance against the lanes
#
# Flat timing counts the port budgets from the mean clock arrival over every register of the die, which the
# lanes' registers set, and the top's own constraints from the mean over the top's registers. Each lane's
# clock pin gets a driver of its own beside the tree buffer that served it, sized so that the lane's
# registers (pin arrival and the lane's own mean at the pin's slew, which its views sessions write) clock
# with the top's registers, with the gap split between the slow and the fast corner.
set balance_corners {slow fast}
set balance_lanes {u_lane0 u_lane1 u_lane2 u_lane3}
set balance_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
    BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set balance_delay_cell BUFx2_ASAP7_75t_L
set balance_repeater_cell BUFx12_ASAP7_75t_L
set balance_repeater_step 160.0
# a lane moves up while it stays this late at its earliest size, and takes delay stages while this early
set balance_late 4.0
set balance_early 8.0
set balance_levels_max 6
set balance_stages_max 8

# the lane's register count and its mean at the slew of its clock pin, from the table of its views session
proc lane_clock {corner {slew 0.0}} {
    set file [open $::env(FLOW_BLOCK_CLOCK_[string toupper $corner])]
    lassign [gets $file] clock count
    set table {}
    while {[gets $file line] >= 0} {
        lappend table $line
    }
    close $file
    set mean [lindex $table 0 1]
    foreach low [lrange $table 0 end-1] high [lrange $table 1 end] {
        lassign $low low_slew low_mean
        lassign $high high_slew high_mean
        if {$slew >= $low_slew} {
            set mean [expr {$low_mean + ($high_mean - $low_mean) * ($slew - $low_slew) / ($high_slew - $low_slew)}]
        }
    }
    list $mean $count
}

# midway between the early and the late arrival, or slew, of the rising clock at one corner
proc corner_midway {command pin corner} {
    with_output_to_variable text [list $command -scene $corner -digits 6 [get_pins $pin]]
    if {![regexp {\^\)? r? ?([-0-9.]+):([-0-9.]+)} $text match early late]} {
        utl::error FLW 40 "no rising core_clk $command at $pin in the $corner corner"
    }
    expr {($early + $late) / 2.0}
}

proc corner_arrival {pin corner} {
    corner_midway report_arrival $pin $corner
}

# the lane's registers at one corner: pin arrival and the lane's own mean at the pin's slew
proc lane_registers {lane corner} {
    set pin $lane/core_clk
    expr {[corner_arrival $pin $corner] + [lindex [lane_clock $corner [corner_midway report_slews $pin $corner]] 0]}
}

proc top_registers {} {
    set count 0
    foreach pin [all_registers -rise_clock [get_clocks core_clk] -edge_triggered -clock_pins] {
        if {![get_property [$pin instance] is_macro]} {
            incr count
        }
    }
    return $count
}

# per corner: the top's own mean, each lane's registers' mean, and the flat mean
proc balance_state {} {
    set top_count [top_registers]
    set state [dict create registers $top_count]
    foreach corner $::balance_corners {
        set lane_count [lindex [lane_clock $corner] 1]
        set own [mean_clock_arrival core_clk $corner]
        set sum [expr {$own * $top_count}]
        set lanes {}
        foreach lane $::balance_lanes {
            set at [lane_registers $lane $corner]
            dict set lanes $lane $at
            set sum [expr {$sum + $at * $lane_count}]
        }
        set flat [expr {$sum / ($top_count + [llength $::balance_lanes] * $lane_count)}]
        dict set state $corner [dict create own $own flat $flat lanes $lanes]
    }
    return $state
}

# the top's own mean at each corner
proc balance_own {} {
    set own {}
    foreach corner $::balance_corners {
        dict set own $corner [mean_clock_arrival core_clk $corner]
    }
    return $own
}

# a lane's registers less the top's at each corner, after the larger of the two
proc balance_gap {own lane} {
    set gaps {}
    foreach corner $::balance_corners {
        lappend gaps [expr {[lane_registers $lane $corner] - [dict get $own $corner]}]
    }
    set worst [lindex $gaps 0]
    foreach gap $gaps {
        if {abs($gap) > abs($worst)} {
            set worst $gap
        }
    }
    list $worst {*}$gaps
}

proc balance_report {stage} {
    set state [balance_state]
    set file [open $::build/$stage.balance.rpt w]
    puts $file "top registers [dict get $state registers], lane registers [lindex [lane_clock slow] 1] each"
    foreach corner $::balance_corners {
        puts $file [format "%-5s top %.1f ps  flat %.1f ps  flat less top %.1f ps" $corner [dict get $state $corner own] \
            [dict get $state $corner flat] [expr {[dict get $state $corner flat] - [dict get $state $corner own]}]]
        dict for {lane at} [dict get $state $corner lanes] {
            puts $file [format "%-5s %s registers %.1f ps, %.1f ps from the top's" $corner $lane $at \
                [expr {$at - [dict get $state $corner own]}]]
        }
    }
    close $file
    return $state
}

# placement estimates after the tree; after extraction the wires stand and only the cells change
proc balance_estimate {} {
    if {$::balance_parasitics ne ""} {
        estimate_parasitics $::balance_parasitics
    }
}

proc lane_driver {lane} {
    set driver [[ord::get_db_block] findInst ${lane}_clock_driver]
    if {$driver eq "NULL"} {
        utl::error FLW 43 "no clock driver for $lane"
    }
    return $driver
}

# the driver's size with the smallest gap at its worst corner
proc balance_size {lane} {
    set driver [lane_driver $lane]
    set own [balance_own]
    set best {}
    foreach size $::balance_sizes {
        $driver swapMaster [[ord::get_db] findMaster $size]
        balance_estimate
        set gaps [balance_gap $own $lane]
        if {$best eq {} || abs([lindex $gaps 0]) < abs([lindex $best 1])} {
            set best [list $size {*}$gaps]
        }
    }
    $driver swapMaster [[ord::get_db] findMaster [lindex $best 0]]
    balance_estimate
    return $best
}

# the gap at the driver size that clocks the lane earliest
proc balance_earliest {lane} {
    set driver [lane_driver $lane]
    set own [balance_own]
    set earliest {}
    foreach size $::balance_sizes {
        $driver swapMaster [[ord::get_db] findMaster $size]
        balance_estimate
        set gap [lindex [balance_gap $own $lane] 0]
        if {$earliest eq {} || $gap < $earliest} {
            set earliest $gap
        }
    }
    return $earliest
}

# the cells of a lane's own branch ahead of its driver, from the driver back: delay stages, then repeaters
proc lane_branch {lane kind} {
    set found {}
    set pin [[lane_driver $lane] findITerm A]
    while {1} {
        set upper [clock_driver $pin]
        if {$upper eq "NULL" || ![regexp "^${lane}_clock_(delay|repeater)" [[$upper getInst] getName] match found_kind]} {
            break
        }
        if {$found_kind eq $kind} {
            lappend found [$upper getInst]
        }
        set pin [[$upper getInst] findITerm A]
    }
    return $found
}

# a branch cell leaves, and its loads take its input net
proc bypass {inst} {
    set source [[$inst findITerm A] getNet]
    set net [[$inst findITerm Y] getNet]
    foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
            set kept [[$load getInst] isDoNotTouch]
            [$load getInst] setDoNotTouch 0
            $load disconnect
            $load connect $source
            [$load getInst] setDoNotTouch $kept
        }
    }
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

# the first pin of the lane's branch, on the tree net that feeds it
proc branch_head {lane} {
    set head [[lane_driver $lane] findITerm A]
    foreach kind {delay repeater} {
        foreach inst [lane_branch $lane $kind] {
            set head [$inst findITerm A]
        }
    }
    return $head
}

# repeaters every 160 um along the branch from the tree buffer that feeds it, so that a climbed branch keeps
# the tree's slew and its ratio of slow to fast delay
proc repeat_branch {lane} {
    foreach inst [lane_branch $lane repeater] {
        bypass $inst
    }
    set head [branch_head $lane]
    set source [clock_driver $head]
    lassign [[$source getInst] getLocation] from_x from_y
    lassign [[$head getInst] getLocation] to_x to_y
    set path [list [list $from_x $from_y] [list $to_x $from_y] [list $to_x $to_y]]
    set count [expr {int([path_length $path] / [[ord::get_db_tech] getDbUnitsPerMicron] / $::balance_repeater_step)}]
    set line {}
    for {set i 0} {$i < $count} {incr i} {
        set added [insert_buffer -load_pins [sta_pin $head] -buffer_cell $::balance_repeater_cell \
            -buffer_name ${lane}_clock_repeater -net_name ${lane}_clock_repeater]
        set inst [[ord::get_db_block] findInst [get_full_name $added]]
        $inst setPlacementStatus PLACED
        lappend line $inst
    }
    if {$line ne {}} {
        place_line $line $path
    }
}

# after the tree: each lane pin gets a driver of its own on the input of the tree buffer that drove it, which
# keeps its other loads
proc balance_lanes {} {
    set block [ord::get_db_block]
    set ::balance_parasitics -placement
    foreach lane $::balance_lanes {
        set pin [[$block findInst $lane] findITerm core_clk]
        set leaf [[clock_driver $pin] getInst]
        set leaf_name [$leaf getName]
        set driver [odb::dbInst_create $block [$leaf getMaster] ${lane}_clock_driver]
        $driver setLocation {*}[$leaf getLocation]
        $driver setPlacementStatus PLACED
        [$driver findITerm A] connect [[$leaf findITerm A] getNet]
        set net [odb::dbNet_create $block ${lane}_clock]
        $net setSigType CLOCK
        $pin disconnect
        $pin connect $net
        [$driver findITerm Y] connect $net
        set old [[$leaf findITerm Y] getNet]
        if {[llength [lsearch -all -inline -not [lmap iterm [$old getITerms] { $iterm isInputSignal }] 0]] == 0} {
            odb::dbInst_destroy $leaf
            odb::dbNet_destroy $old
        }
        balance_lane $lane "beside $leaf_name"
    }
}

# Sizes alone only add delay to the earliest one. A lane still late first loses a delay stage, and then its
# branch moves one tree level up with repeaters along it; a lane early by more than a stage takes one ahead
# of its driver.
proc balance_lane {lane where} {
    set block [ord::get_db_block]
    set driver [lane_driver $lane]
    $driver setDoNotTouch 0
    set climbed 0
    set followers {}
    while {[balance_earliest $lane] > $::balance_late} {
        set stages [lane_branch $lane delay]
        if {$stages ne {}} {
            bypass [lindex $stages 0]
            continue
        }
        if {$climbed >= $::balance_levels_max} {
            break
        }
        set head [branch_head $lane]
        set upper [clock_driver $head]
        if {$upper eq "NULL" || ![regexp {^(BUF|clkbuf)} [[[$upper getInst] getMaster] getName]]} {
            break
        }
        # the root buffer's input is the clock mux's output, whose small gate must not take a branch's wire
        set above [clock_driver [[$upper getInst] findITerm A]]
        if {$above eq "NULL" || ![regexp {^(BUF|clkbuf)} [[[$above getInst] getMaster] getName]]} {
            break
        }
        # The lane's boundary lines, where they stand, climb with it, so that they stay aimed at its
        # registers. Their roots take the driver's input again after the climb, at the end of the branch's
        # repeaters, since on the upper net itself they drew it across the die (615 ps of slew at lane 3's
        # roots in run r39).
        set source [[[$upper getInst] findITerm A] getNet]
        foreach load [[$head getNet] getITerms] {
            if {$load eq $head || ([$load isInputSignal] && [string match ${lane}_*_clock_root [[$load getInst] getName]])} {
                set kept [[$load getInst] isDoNotTouch]
                [$load getInst] setDoNotTouch 0
                $load disconnect
                $load connect $source
                [$load getInst] setDoNotTouch $kept
                if {$load ne $head} {
                    lappend followers $load
                }
            }
        }
        repeat_branch $lane
        incr climbed
    }
    foreach load [lsort -unique $followers] {
        set kept [[$load getInst] isDoNotTouch]
        [$load getInst] setDoNotTouch 0
        $load disconnect
        $load connect [[$driver findITerm A] getNet]
        [$load getInst] setDoNotTouch $kept
    }
    lassign [balance_size $lane] size gap slow fast
    while {$gap < -$::balance_early && [llength [lane_branch $lane delay]] < $::balance_stages_max} {
        set delay [insert_buffer -load_pins [sta_pin [$driver findITerm A]] -buffer_cell $::balance_delay_cell \
            -buffer_name ${lane}_clock_delay -net_name ${lane}_clock_delay]
        [$block findInst [get_full_name $delay]] setLocation {*}[$driver getLocation]
        lassign [balance_size $lane] size gap slow fast
    }
    $driver setDoNotTouch 1
    foreach inst [concat [lane_branch $lane delay] [lane_branch $lane repeater]] {
        $inst setDoNotTouch 1
    }
    utl::info FLW 41 [format "%s: clock driver %s %s, %d tree levels climbed, %d repeaters and %d delay stages ahead of it, %.1f ps from the top's registers at the slow corner and %.1f at the fast" \
        $lane $size $where $climbed [llength [lane_branch $lane repeater]] [llength [lane_branch $lane delay]] $slow $fast]
}

# each lane driver sized again in the ECO on the extracted routes
proc balance_sizes_again {parasitics} {
    set ::balance_parasitics $parasitics
    foreach lane $::balance_lanes {
        set driver [lane_driver $lane]
        $driver setDoNotTouch 0
        lassign [balance_size $lane] size gap slow fast
        $driver setDoNotTouch 1
        utl::info FLW 42 [format "%s: clock driver %s sized again, %.1f ps from the top's registers at the slow corner and %.1f at the fast" \
            $lane $size $slow $fast]
    }
}

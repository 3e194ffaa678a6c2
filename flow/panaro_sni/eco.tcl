source [file join [file dirname [info script]] procs.tcl]

# sign-off read the name stream 1.8 ps worse than the flow in run r18, and in run r39 a path from a
# boundary line's register into the name SRAM 9.2 ps worse (-4.1 against +5.1 ps)
set eco_setup_margin 12
set eco_hold_margin 5
# fill and decap ahead of the ECO's wires (flow/lib/eco.tcl): the strips' plain fill was 4.0 million cells
set eco_fill_ahead 1

# the last misses are single endpoints of a few picoseconds, which the repair's default price of area
# per picosecond leaves open
set_opt_config -area_per_period 10

# useful skew: a register whose setup misses by a few picoseconds while its own outputs and its hold
# have room takes one buffer on its clock pin. In run r18 the name stream's input budget left
# u_name_store.out_count[3] at -5.9 ps in the flow (-7.3 ps at sign-off), and no repair move was
# found, while the same register's outputs had +282 ps and its input hold +42 ps at the slow corner.
set skew_setup_below 5
set skew_output_above 60
# the buffer takes about 28 ps at the slow corner from the end's hold; the repair pads ends that keep
# only a few picoseconds (run r20), which undid the gain
set skew_hold_above 45
set skew_cell BUFx2_ASAP7_75t_R

proc eco_before_repair {} {
    balance_sizes_again ""
    balance_report eco

    # The segment inputs' hold budget counts from the core clock's mean arrival, which flat timing takes
    # over the lanes' registers too. Run r37 read these inputs 8.3 ps worse flat than here (-3.2 against
    # +5.1 ps), so the repair pads them as if they arrived 10 ps earlier.
    set_input_delay {*}[at_mean_arrival core_clk] -min -10 [get_ports {seg_valid seg_data* seg_side*}]

    set skewed 0
    foreach d [get_pins -hierarchical */D] {
        set setup [get_property $d slack_max]
        if {$setup eq "INF" || $setup >= $::skew_setup_below} {
            continue
        }
        set inst [get_property [get_property $d instance] full_name]
        set clock [get_pins -quiet $inst/CLK]
        set output [get_pins -quiet $inst/QN]
        if {$clock eq "" || $output eq ""} {
            continue
        }
        set hold [get_property $d slack_min]
        set after [get_property $output slack_max]
        if {$hold eq "INF" || $hold < $::skew_hold_above || ($after ne "INF" && $after < $::skew_output_above)} {
            utl::info FLW 16 [format "no skew for %s: setup %.1f, hold %.1f, outputs %s ps" $inst $setup $hold $after]
            continue
        }
        set buffer [insert_buffer -load_pins $clock -buffer_cell $::skew_cell -buffer_name useful_skew -net_name useful_skew]
        [[ord::get_db_block] findInst [get_full_name $buffer]] setDoNotTouch 1
        utl::info FLW 17 [format "clock of %s delayed by one %s: setup %.1f, hold %.1f, outputs %s ps" \
            $inst $::skew_cell $setup $hold $after]
        incr skewed
    }
    utl::info FLW 18 "useful skew on $skewed registers"
}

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

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeram7_64x256 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
foreach block_lef [split [string trim [expr {[info exists ::env(FLOW_BLOCK_LEFS)] ? $::env(FLOW_BLOCK_LEFS) : ""}]]] {
    read_lef $block_lef
}
read_def $::env(FLOW_DEF)

set die [ord::get_die_area]
# the longer side at 1600 pixels, for the tall lane as for the wide top
lassign $die x0 y0 x1 y1
set width [expr {int(1600 * min(1.0, double($x1 - $x0) / ($y1 - $y0)))}]
# cells and macros show, the supply straps that would cover them do not
save_image -area $die -width $width \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(FLOW_PICTURE)

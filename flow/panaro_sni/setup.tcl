set top_layer M7

# outline
set core_margin 2.16
set macro_halo 2.0
set west_column 64.0
set channel 10.0
# the strips carry every bus that crosses the middle of the die: the lanes take wires only on M7, which
# runs north to south, and the SRAMs only on M5 to M7, so the south strip keeps 40 um above its banks
set south_strip 127.98
set north_strip 64.8
set fuse_square 40.0

# chains end on no synchronizer's first stage
set sync_first_stages {*.meta\[*}
set scan_edge west

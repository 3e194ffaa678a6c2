set top_layer M7

# outline
set core_margin 2.16
set macro_halo 2.0
set west_column 64.0
set channel 10.0
set fuse_square 40.0

# chains end on no synchronizer's first stage
set sync_first_stages {*.meta\[*}
set scan_edge west

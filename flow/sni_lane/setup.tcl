set top_layer M6

# outline
set utilization 0.53
set core_rows 919
set core_margin 0.54
set macro_halo 2.0

# window macros, found by instance name
set bank0_data "*bank0*"
set bank1_data "*bank1*"
set bank0_valid "*vmap0*"
set bank1_valid "*vmap1*"

# chains end on no synchronizer's first stage
set sync_first_stages {}
set scan_edge south

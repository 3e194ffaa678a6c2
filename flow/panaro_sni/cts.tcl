set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L}
set clock_cluster_size 20
set clock_cluster_diameter 40
set setup_margin 5
set hold_margin 10

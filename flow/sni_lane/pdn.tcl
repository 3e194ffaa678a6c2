# rails on M1 and M2, straps on M5 and M6, supply pins on M6
define_pdn_grid -name lane -pins M6
add_pdn_stripe -grid lane -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid lane -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
add_pdn_connect -grid lane -layers {M5 M6}

# register files: their M4 rails meet the M5 straps that cross them
define_pdn_grid -name register_files -macro -cells {fakeregfile_128x64 fakeregfile_64x64} -halo 1.0
# strap pairs every 1.08 um over each macro, 1.3 um clear of both pin edges, because with the lane's
# 5.4 um straps alone each 8 um M4 supply rail carried the macro's current up to 5 um to one via
add_pdn_stripe -grid register_files -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 1.324 -number_of_straps 6
add_pdn_connect -grid register_files -layers {M4 M5}
add_pdn_connect -grid register_files -layers {M5 M6}

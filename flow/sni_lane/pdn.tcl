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
add_pdn_connect -grid register_files -layers {M4 M5}

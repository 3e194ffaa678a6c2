set eco_setup_margin 0
set eco_hold_margin 5

# the last misses are single endpoints of a few picoseconds, which the repair's default price of area
# per picosecond leaves open
set_opt_config -area_per_period 10

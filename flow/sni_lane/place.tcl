set place_density 0.62
set setup_margin 10

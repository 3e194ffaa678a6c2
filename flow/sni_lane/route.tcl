set routing_adjustment 0.25
set setup_margin 0
set hold_margin 5

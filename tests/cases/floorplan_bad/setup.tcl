set top_layer M7
set utilization 0.60

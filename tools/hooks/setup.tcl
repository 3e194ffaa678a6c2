# repair keeps closing the ends within reach while the worst path still misses
set_opt_config -close_reachable 1

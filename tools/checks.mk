# the project's own checks: the simulator and the router as the check scripts call them

# scan shift: four states, cell models without timing; one simulation thread ran the top's shift faster
# than four
SCAN_SIM = $(SIM_CMD) --top scan_tb -nospecify --timescale 1ns/1ps --threads 1 --build-threads $(CHECK_THREADS) \
	--cache $(CHECKS_DIR)/sim_cache --seed 1

# unknown outputs after reset: the netlist starts from X
KNOWN_SIM = $(SIM_CMD) --top reset_known_tb -nospecify --timescale 1ns/1ps --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) \
	--cache $(CHECKS_DIR)/sim_cache --seed 1

# flat timing and extraction run as router scripts, one session each
FLAT_CMD = $(PNR_CMD)

# memory BIST sweep: the top-level bench built once into the cache, then one run for each planted fault
BIST_SIM = $(SIM_CMD) --top panaro_sni_tb --timescale 1ns/1ps --threads 1 --build-threads $(CHECK_THREADS) \
	--cache $(CHECKS_DIR)/bist_cache --seed 1

`verilator_config
coverage_off -file "tb/*"

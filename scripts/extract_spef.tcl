# parasitics of a routed level, for flat timing where no sign-off extraction is at hand
read_db $::env(SPEF_DATABASE)
set_thread_count $::env(NUM_THREADS)
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_OUT)

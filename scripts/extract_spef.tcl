# parasitics of a routed level, from one model of the kit's extraction rules
read_db $::env(SPEF_DATABASE)
set_thread_count $::env(NUM_THREADS)

# the platform's setRC.tcl is left out: its set_layer_rc values change the extracted resistance, while
# sign-off keeps the kit's whatever set_layer_rc says
set model [expr {[info exists ::env(SPEF_MODEL)] ? $::env(SPEF_MODEL) : 0}]
define_process_corner -ext_model_index $model corner$model
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_OUT)

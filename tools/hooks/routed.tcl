# setup and hold on the extracted wires; the repaired nets are routed again in place
repair_routed_timing -hold_margin $::hold_margin -extract_args "-ext_model_file $::platform/rcx_patterns.rules"

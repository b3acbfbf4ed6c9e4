read_db $::env(VIEWS_DB)

# The kit's rules have one corner, so the same parasitics serve all three views.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $::env(VIEWS_DIR)/logs/extracted.spef

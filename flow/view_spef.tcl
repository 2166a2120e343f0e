# Parasitics of the routed layout at one corner

set_thread_count $::env(THREADS)
source flow/libraries.tcl
read_db $::env(INPUT_DB)

define_process_corner -ext_model_index $::env(EXTRACTION_MODEL) $corner
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_OUT)

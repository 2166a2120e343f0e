# Database of the previous stage, with its libraries, constraints and wire values

set_thread_count $::env(THREADS)
source flow/libraries.tcl
read_db $::env(INPUT_DB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
# Sizing keeps the threshold voltage that synthesis chose, which holds SLVT under a third of the cells.
set_opt_config -keep_sizing_vt 1

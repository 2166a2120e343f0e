# Constraints of one mode as they apply to the final layout

source flow/load_corner.tcl

write_sdc $::env(SDC_OUT)

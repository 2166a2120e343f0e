# Legal placement

source flow/load.tcl

detailed_placement
check_placement
report_design_area

write_db $::env(RESULTS)/8_detail_place.odb
write_def $::env(RESULTS)/8_detail_place.def

# Power grid: rails on M1 and M2, straps on M5 and M6, and M8 and M9 straps with the supply pins

source flow/load.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M2 -width $::env(PDN_RAIL_WIDTH) -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $::env(PDN_M6_WIDTH) -spacing 0.096 -pitch $::env(PDN_M6_PITCH) -offset 0.513
# M6 and M8 both run east-west, so M7 straps under the M9 straps join them.
add_pdn_stripe -grid core -layer M7 -width $::env(PDN_M7_WIDTH) -spacing $::env(PDN_M7_WIDTH) -pitch $::env(PDN_TOP_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_TOP_WIDTH) -spacing 1.6 -pitch $::env(PDN_TOP_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_TOP_WIDTH) -spacing 1.6 -pitch $::env(PDN_TOP_PITCH) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Spread cuts, as the kit's default arrays break its via spacing rules above M6.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# memories: M5 straps across their M4 supply pins
define_pdn_grid -name memories -voltage_domains CORE -macro -cells $::env(MACROS) -orient {R0 MY} \
    -halo "$::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO) $::env(MACRO_HALO)"
add_pdn_stripe -grid memories -layer M5 -width $::env(PDN_M5_WIDTH) -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULTS)/4_pdn.odb
write_def $::env(RESULTS)/4_pdn.def

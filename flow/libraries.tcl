# Slow-corner views: LVT first, as it sets the units and gives flops and clock cells,
# then SLVT logic, memories last

set nldm $::env(PLATFORM_DIR)/lib/NLDM
foreach view {SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz AO_LVT_SS_nldm_211120.lib.gz
              OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz
              AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz} {
    read_liberty $nldm/asap7sc7p5t_$view
}
foreach macro $::env(MACROS) {
    read_liberty $nldm/$macro.lib
}

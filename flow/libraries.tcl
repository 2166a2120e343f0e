# Views of one corner, slow (SS) unless CORNER names fast (FF): LVT first, as it sets the
# units and gives flops and clock cells, then SLVT logic, memories last. The memories
# have typical views only, so they are the same files at both corners.

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "slow"}]
if {![dict exists {slow SS fast FF} $corner]} {
    error "CORNER is $corner, not slow or fast"
}
set tag [dict get {slow SS fast FF} $corner]
if {![info exists library_corner]} {
    set library_corner {}
}
set nldm $::env(PLATFORM_DIR)/lib/NLDM
foreach view [list SEQ_LVT_${tag}_nldm_220123.lib INVBUF_LVT_${tag}_nldm_220122.lib.gz AO_LVT_${tag}_nldm_211120.lib.gz \
                  OA_LVT_${tag}_nldm_211120.lib.gz SIMPLE_LVT_${tag}_nldm_211120.lib.gz INVBUF_SLVT_${tag}_nldm_220122.lib.gz \
                  AO_SLVT_${tag}_nldm_211120.lib.gz OA_SLVT_${tag}_nldm_211120.lib.gz SIMPLE_SLVT_${tag}_nldm_211120.lib.gz] {
    read_liberty {*}$library_corner $nldm/asap7sc7p5t_$view
}
foreach macro $::env(MACROS) {
    read_liberty {*}$library_corner $nldm/$macro.lib
}

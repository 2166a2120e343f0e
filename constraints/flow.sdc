# Layout constraints: functional mode with scan_en left free, so that shift paths and
# the clock gates' test enables are timed and repaired too

set scan_en_free 1
source [file join [file dirname [info script]] func.sdc]

# scan enable
set_input_delay {*}$clk_outside -max 4000 [get_ports scan_en]
set_input_delay {*}$clk_outside -min 0 [get_ports scan_en]
# scan_en changes only between shift cycles of 10 ns, so it gets that period, less its
# 4 ns budget outside, instead of one functional clk cycle.
set_max_delay 10000 -from [get_ports scan_en]

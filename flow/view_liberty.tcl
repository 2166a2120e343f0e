# Timing model of the block at one corner

# The constraints have no set_driving_cell, because the model would add the
# driver's delay on the clock port to every arc and so hide hold at the top.
source flow/load_corner.tcl

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(LIBERTY_OUT)

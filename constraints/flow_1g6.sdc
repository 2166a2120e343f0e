# dml_doa, 1.6 GHz speed grade: the constraints of the 1.44 GHz part (flow) at a main period of 625 ps

set clk_period 625
source [file join [file dirname [info script]] flow.sdc]

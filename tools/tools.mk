# Commands of the team's tools, for the Makefile at the root

SYNTHESIS = gatesyn tools/synth.tcl
LAYOUT = laypnr -no_init -exit
export LAYOUT_HOOKS = tools/layout_hooks.tcl

tool-versions:
	@gatesyn --version
	@laypnr -version
	@poppy --version
	@eqcheck --version

.PHONY: tool-versions

# mapping of an ECO's cut cones onto the spare types
SPARE_MAPPING = gatesyn tools/spare_map.tcl

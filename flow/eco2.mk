# ECO 2 on release 1.2: a steering load ended by a framing fault clears CTRL.RUN and sets
# STATUS.GRID_FAULT. The base layers of release 1.2 stay as they are, so the change is
# made on its spare cells in wires and vias alone. The patch stacks on ECO 1's.

ECO2 := $(BUILD)/eco2
ECO2_RTL_PATCH := eco/grid_fault_rtl.patch
ECO2_TESTS_PATCH := eco/grid_fault_tests.patch
ECO2_PATCHES := $(ECO_RTL_PATCH) $(ECO_TESTS_PATCH) $(ECO2_RTL_PATCH) $(ECO2_TESTS_PATCH)

.PHONY: eco2-source eco2-synth

eco2-source: $(ECO2)/source/design.json

$(ECO2)/source/design.json: design.json $(RTL_FILES) $(BENCH_FILES) $(ECO2_PATCHES) scripts/eco_design.py
	$(call patched_copy,$(ECO2_PATCHES))

# The new bench on the release 1.2 RTL (ECO 1's patches alone), where the grid fault runs
# must fail
$(ECO2)/release_source/design.json: design.json $(RTL_FILES) $(BENCH_FILES) $(ECO_RTL_PATCH) $(ECO_TESTS_PATCH) \
                                    $(ECO2_TESTS_PATCH) scripts/eco_design.py
	$(call patched_copy,$(ECO_RTL_PATCH) $(ECO_TESTS_PATCH) $(ECO2_TESTS_PATCH))

# synthesis of the patched RTL, with the release's script and constraints
ECO2_SYN := $(ECO2)/syn
ECO2_RTL_FILES := $(patsubst rtl/%,$(ECO2)/source/rtl/%,$(RTL_FILES))

$(ECO2_RTL_FILES): $(ECO2)/source/design.json

eco2-synth: $(ECO2_SYN)/dml_doa.v

$(ECO2)/stamps/synth.sum: $(ECO2_RTL_FILES) tools/synth.tcl $(SDC_FILES) FORCE
	$(call content_sum,)

$(ECO2_SYN)/dml_doa.v: $(ECO2)/stamps/synth.sum
	@mkdir -p $(@D)
	RTL_FILES="$(ECO2_RTL_FILES)" SYNTH_SDC=constraints/flow.sdc SYNTH_REPORTS=$(@D) SYNTH_NETLIST=$@ \
	    $(SYNTHESIS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

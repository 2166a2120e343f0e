# Hand-off views of the final layout

VIEWS ?= $(BUILD)/views
VIEWS_DB ?= $(RESULTS)/final.odb
VIEWS_THREADS ?= 4
VIEWS_CORNERS := slow fast

# The main period and the modes' constraints: the 1.44 GHz part's, unless a speed grade sets its
# period and the suffix of its constraint files (constraints/func_1g6.sdc and shift_1g6.sdc).
CLK_PERIOD_PS ?= 694
MODE_SDC_SUFFIX ?=

# A database without a tree or routing takes VIEWS_CLOCK_TREE=0 and VIEWS_PARASITICS=placement.
VIEWS_CLOCK_TREE ?= 1
VIEWS_PARASITICS ?= spef

# The kit's extraction rules hold a single model, so both corners get the same wires.
VIEWS_EXTRACTION_MODEL_slow ?= 0
VIEWS_EXTRACTION_MODEL_fast ?= 0

VIEWS_VARS = VIEWS_DB VIEWS_CLOCK_TREE VIEWS_PARASITICS VIEWS_EXTRACTION_MODEL_slow VIEWS_EXTRACTION_MODEL_fast

ifeq ($(VIEWS_PARASITICS),spef)
views_wires = $(VIEWS)/$(TOP)_$(1).spef
views_model_wires = $(VIEWS)/$(TOP)_%.spef
else ifeq ($(VIEWS_PARASITICS),placement)
views_wires = placement
else
$(error VIEWS_PARASITICS is $(VIEWS_PARASITICS), not spef or placement)
endif

VIEWS_LEF := $(VIEWS)/$(TOP).lef
VIEWS_LIBERTY := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(TOP)_$(corner).lib)
VIEWS_NETLIST := $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_pg.v
VIEWS_SPEF := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/$(TOP)_$(corner).spef)
VIEWS_MODES := func shift
VIEWS_SDC := $(foreach mode,$(VIEWS_MODES),$(VIEWS)/$(TOP)_$(mode).sdc)
VIEWS_CHECK := $(VIEWS)/liberty_check.rst

.PHONY: layout-views lef liberty netlist spef sdc liberty-check interface-slack

# Views of the layout in RESULTS; the register-file report (flow/regfile.mk) goes with them.
layout-views: $(RESULTS)/final.gds lef liberty netlist spef sdc liberty-check interface-slack regfile-report
lef: $(VIEWS_LEF)
liberty: $(VIEWS_LIBERTY)
netlist: $(VIEWS_NETLIST)
spef: $(VIEWS_SPEF)
sdc: $(VIEWS_SDC)
liberty-check: $(VIEWS_CHECK)

# A step fails on the tool's exit status, and again on any output that is missing or empty.
# The script is flow/view_NAME.tcl unless a fifth argument names another.
define view_step
	@mkdir -p $(VIEWS)/logs
	@rm -f $(4)
	INPUT_DB=$(VIEWS_DB) THREADS=$(VIEWS_THREADS) $(2) $(LAYOUT) $(or $(5),flow/view_$(1).tcl) > $(VIEWS)/logs/$(3).log 2>&1 \
	    || { tail -20 $(VIEWS)/logs/$(3).log; exit 1; }
	@for output in $(4); do test -s $$output || { echo "$$output is missing or empty"; exit 1; }; done
endef

$(VIEWS)/views.sum: flow/libraries.tcl FORCE
	$(call content_sum,$(VIEWS_VARS))

# abstract
$(VIEWS_LEF): $(VIEWS_DB) $(VIEWS)/views.sum flow/view_lef.tcl scripts/check_abstract.py
	$(call view_step,lef,LEF_OUT=$@,lef,$@)
	python3 scripts/check_abstract.py $@ --macro $(TOP) --layers M1 M2 M3 M4 M5 M6 M7 M8 M9

# timing models, one session a corner
$(VIEWS)/$(TOP)_model.sdc: constraints/func.sdc scripts/sdc_without_driving_cell.py
	@mkdir -p $(@D)
	python3 scripts/sdc_without_driving_cell.py $< $(if $(MODE_SDC_SUFFIX),--set clk_period=$(CLK_PERIOD_PS)) --out $@

$(VIEWS)/$(TOP)_%.lib: $(VIEWS_DB) $(VIEWS)/views.sum flow/view_liberty.tcl flow/load_corner.tcl $(VIEWS)/$(TOP)_model.sdc $(views_model_wires)
	$(call view_step,liberty,CORNER=$* PARASITICS=$(call views_wires,$*) CLOCK_TREE_BUILT=$(VIEWS_CLOCK_TREE) \
	    CONSTRAINTS=$(VIEWS)/$(TOP)_model.sdc LIBERTY_OUT=$@,liberty_$*,$@)
	grep -q '^ *cell *( *"\?$(TOP)"\? *)' $@

# netlists
$(VIEWS_NETLIST) &: $(VIEWS_DB) $(VIEWS)/views.sum flow/view_netlist.tcl
	$(call view_step,netlist,VERILOG_OUT=$(VIEWS)/$(TOP).v VERILOG_PG_OUT=$(VIEWS)/$(TOP)_pg.v,netlist,$(VIEWS_NETLIST))
	for netlist in $(VIEWS_NETLIST); do grep -q '^module $(TOP)' $$netlist || { echo "$$netlist: no module $(TOP)"; exit 1; }; done

# parasitics
$(VIEWS)/$(TOP)_%.spef: $(VIEWS_DB) $(VIEWS)/views.sum flow/view_spef.tcl
	$(call view_step,spef,CORNER=$* EXTRACTION_MODEL=$(VIEWS_EXTRACTION_MODEL_$*) SPEF_OUT=$@,spef_$*,$@)
	grep -q '^\*D_NET' $@

# constraints of each mode, with the wires of the slow corner, and the clocks that each must define
VIEWS_CLOCKS_func := clk/$(CLK_PERIOD_PS) reg_clk/10000
VIEWS_CLOCKS_shift := clk/10000 reg_clk/10000

$(VIEWS_SDC): $(VIEWS)/$(TOP)_%.sdc: $(VIEWS_DB) $(VIEWS)/views.sum flow/view_sdc.tcl flow/load_corner.tcl constraints/%$(MODE_SDC_SUFFIX).sdc \
              $(filter-out placement,$(call views_wires,slow))
	$(call view_step,sdc,CORNER=slow PARASITICS=$(call views_wires,slow) CLOCK_TREE_BUILT=$(VIEWS_CLOCK_TREE) \
	    CONSTRAINTS=constraints/$*$(MODE_SDC_SUFFIX).sdc SDC_OUT=$@,sdc_$*,$@)
	for clock in $(VIEWS_CLOCKS_$*); do \
	    grep -q "^create_clock -name $${clock%/*} -period $${clock#*/}\(\.0*\)\? " $@ \
	        || { echo "$@: no clock $${clock%/*} of period $${clock#*/}"; exit 1; }; \
	done

# timing models against flat timing at a few ports of each interface, inputs and outputs
VIEWS_CHECK_PORTS := det_tdata[0] det_tvalid det_tready steer_tdata[5] steer_tvalid steer_tready \
                     res_tready res_tdata[3] res_tvalid reg_req reg_addr[2] reg_ack reg_rdata[0]

$(VIEWS)/liberty_check_%.txt: $(VIEWS_DB) $(VIEWS)/views.sum flow/report_ports.tcl flow/load_corner.tcl \
                              $(VIEWS)/$(TOP)_model.sdc $(views_model_wires)
	$(call view_step,ports,CORNER=$* PARASITICS=$(call views_wires,$*) CLOCK_TREE_BUILT=$(VIEWS_CLOCK_TREE) \
	    CONSTRAINTS=$(VIEWS)/$(TOP)_model.sdc CHECK_PORTS='$(VIEWS_CHECK_PORTS)' PORTS_OUT=$@,liberty_check_$*,$@,flow/report_ports.tcl)

$(VIEWS_CHECK): $(VIEWS_LIBERTY) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/liberty_check_$(corner).txt) \
                scripts/compare_liberty.py
	python3 scripts/compare_liberty.py --cell $(TOP) --ports $(foreach port,$(VIEWS_CHECK_PORTS),'$(port)') \
	    $(foreach corner,$(VIEWS_CORNERS),--corner $(corner) $(VIEWS)/$(TOP)_$(corner).lib $(VIEWS)/liberty_check_$(corner).txt) \
	    --out $@

# worst slack at each interface, setup at SS and hold at FF, in both modes
VIEWS_INTERFACES := $(VIEWS)/interface_slack.rst
interface-slack: $(VIEWS_INTERFACES)

$(VIEWS)/interfaces_%.txt: $(VIEWS_DB) $(VIEWS)/views.sum flow/report_interfaces.tcl flow/load_corner.tcl constraints/func$(MODE_SDC_SUFFIX).sdc \
                           constraints/shift$(MODE_SDC_SUFFIX).sdc $(filter-out placement,$(foreach corner,$(VIEWS_CORNERS),$(call views_wires,$(corner))))
	$(call view_step,interfaces,CORNER=$(lastword $(subst _, ,$*)) PARASITICS=$(call views_wires,$(lastword $(subst _, ,$*))) \
	    CLOCK_TREE_BUILT=$(VIEWS_CLOCK_TREE) CONSTRAINTS=constraints/$(firstword $(subst _, ,$*))$(MODE_SDC_SUFFIX).sdc INTERFACES_OUT=$@,interfaces_$*,$@,flow/report_interfaces.tcl)

$(VIEWS_INTERFACES): $(foreach mode,func shift,$(foreach corner,$(VIEWS_CORNERS),$(VIEWS)/interfaces_$(mode)_$(corner).txt)) \
                     scripts/interface_slack.py scripts/regfile_report.py
	python3 scripts/interface_slack.py $(foreach mode,func shift,$(foreach corner,$(VIEWS_CORNERS),--report $(mode) $(corner) $(VIEWS)/interfaces_$(mode)_$(corner).txt)) \
	    --out $@

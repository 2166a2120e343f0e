# Four-state reset check and parameter checks in the simulator, for the Makefile at the root

XCHECK := $(BUILD)/xcheck
SIM_THREADS ?= 4
SIM = poppy sim --threads $(SIM_THREADS) -nospecify
RTL_MODELS := $(wildcard tb/models/*.sv)
KIT_CELL_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)

.PHONY: xcheck xcheck-rtl xcheck-netlist lanes-check

# The kit has models of the RVT cells alone, and the LVT and SLVT cells behave alike.
$(XCHECK)/models/models.done: $(KIT_CELL_MODELS)
	@test -n "$(KIT_CELL_MODELS)" || { echo "xcheck: no cell models in $(PLATFORM_DIR)/verilog/stdcell"; exit 1; }
	rm -rf $(@D)
	@mkdir -p $(@D)/lvt $(@D)/slvt
	for model in $(KIT_CELL_MODELS); do \
	    name=$$(basename $$model); \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $$model > $(@D)/lvt/$${name%.v}_L.v; \
	    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $$model > $(@D)/slvt/$${name%.v}_SL.v; \
	done
	touch $@

# A run passes on exit 0 with the testbench's pass line.
define reset_check
	@mkdir -p $(XCHECK)
	$(SIM) $(1) $(RTL_MODELS) tb/reset_xcheck_tb.sv --top reset_xcheck_tb > $(XCHECK)/$(2).log 2>&1 \
	    || { tail -20 $(XCHECK)/$(2).log; exit 1; }
	@grep -q 'XCHECK PASS' $(XCHECK)/$(2).log || { tail -20 $(XCHECK)/$(2).log; exit 1; }
	@echo "xcheck: $(2) passed"
endef

xcheck: xcheck-rtl xcheck-netlist

xcheck-rtl: $(XCHECK)/models/models.done
	$(call reset_check,$(RTL_FILES) $(XCHECK)/models/lvt/asap7sc7p5t_SEQ_*.v,rtl)

xcheck-netlist: $(SYN)/dml_doa.v $(XCHECK)/models/models.done
	$(call reset_check,$(SYN)/dml_doa.v $(XCHECK)/models/lvt/*.v $(XCHECK)/models/slvt/*.v,netlist)

# LANES of 4 and 8 can be built, and 6 is refused at elaboration.
lanes-check: $(XCHECK)/models/models.done
	@mkdir -p $(XCHECK)
	poppy elab $(RTL_FILES) $(RTL_MODELS) $(XCHECK)/models/lvt/asap7sc7p5t_SEQ_*.v --top $(TOP) -G LANES=4 \
	    > $(XCHECK)/lanes_4.log 2>&1 || { tail -20 $(XCHECK)/lanes_4.log; exit 1; }
	@if poppy elab $(RTL_FILES) $(RTL_MODELS) $(XCHECK)/models/lvt/asap7sc7p5t_SEQ_*.v --top $(TOP) -G LANES=6 \
	    > $(XCHECK)/lanes_6.log 2>&1; then \
	    echo "lanes-check: LANES = 6 was elaborated"; exit 1; \
	fi
	@grep -q 'error.*LANES' $(XCHECK)/lanes_6.log || { tail -20 $(XCHECK)/lanes_6.log; echo "lanes-check: LANES = 6 failed for another reason"; exit 1; }
	@echo "lanes-check: LANES = 4 elaborated, LANES = 6 refused"

# Scan shift through every chain of a stitched netlist

SCAN := $(BUILD)/scan
SCAN_NETLIST ?= $(RESULTS)/final.v
SCAN_SEED ?= 1
SCAN_CUT_CHAIN ?= 3
SCAN_MODELS = $(XCHECK)/models/lvt/*.v $(XCHECK)/models/slvt/*.v $(SCAN)/models/*.v $(RTL_MODELS)
SCAN_TRACE_FLAGS ?=
SCAN_TRACE = python3 scripts/scan_chains.py --models $(SCAN_MODELS) \
    --clock clk=$(SCAN_CHAINS_CLK) --clock reg_clk=$(SCAN_CHAINS_REG_CLK) $(SCAN_TRACE_FLAGS)
SCAN_INPUTS = $(SCAN_NETLIST) scripts/scan_chains.py tb/scan_shift_tb.sv \
    $(XCHECK)/models/models.done $(SCAN)/models/models.done

.PHONY: scan-sim scan-sim-broken

# Tap and fill cells have no pins, and the platform's empty models carry RVT names alone.
$(SCAN)/models/models.done: $(PLATFORM_DIR)/verilog/stdcell/empty.v
	rm -rf $(@D)
	@mkdir -p $(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $< > $(@D)/empty_L.v
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $< > $(@D)/empty_SL.v
	touch $@

define scan_shift
	$(SIM) $(1) $(SCAN_MODELS) tb/scan_shift_tb.sv --top scan_shift_tb --seed $(SCAN_SEED) -f $(2)/chains.args \
	    > $(2)/sim.log 2>&1
endef

scan-sim: $(SCAN_INPUTS)
	@mkdir -p $(SCAN)/run
	$(SCAN_TRACE) $(SCAN_NETLIST) --out $(SCAN)/run
	$(call scan_shift,$(SCAN_NETLIST),$(SCAN)/run) || { grep -v warning $(SCAN)/run/sim.log | tail -20; exit 1; }
	@grep -q 'SCAN PASS' $(SCAN)/run/sim.log || { tail -20 $(SCAN)/run/sim.log; exit 1; }
	@grep -E '^chain|SCAN PASS' $(SCAN)/run/sim.log

# One chain is cut and must fail, both in the trace and in the simulation against the intact figures.
scan-sim-broken: $(SCAN_INPUTS)
	@mkdir -p $(SCAN)/broken
	$(SCAN_TRACE) $(SCAN_NETLIST) --out $(SCAN)/broken --cut-chain $(SCAN_CUT_CHAIN) --cut-copy $(SCAN)/broken/cut.v
	@if $(SCAN_TRACE) $(SCAN)/broken/cut.v --out $(SCAN)/broken/retrace > $(SCAN)/broken/retrace.log 2>&1; then \
	    echo "scan-sim-broken: the trace took the cut netlist"; exit 1; \
	fi
	@grep 'chain $(SCAN_CUT_CHAIN):' $(SCAN)/broken/retrace.log
	@if $(call scan_shift,$(SCAN)/broken/cut.v,$(SCAN)/broken); then \
	    echo "scan-sim-broken: the simulation passed the cut chain"; exit 1; \
	fi
	@grep -q 'SCAN FAIL' $(SCAN)/broken/sim.log && grep -q 'chain $(SCAN_CUT_CHAIN) cycle' $(SCAN)/broken/sim.log \
	    && test $$(grep -c ' 0 mismatches$$' $(SCAN)/broken/sim.log) -eq $$(($(SCAN_CHAINS_CLK) + $(SCAN_CHAINS_REG_CLK) - 1)) \
	    || { grep -v warning $(SCAN)/broken/sim.log | tail -20; echo "scan-sim-broken: failed for another reason"; exit 1; }
	@grep -E '^chain $(SCAN_CUT_CHAIN) on|SCAN FAIL' $(SCAN)/broken/sim.log
	@echo "scan-sim-broken: the cut chain $(SCAN_CUT_CHAIN) failed, as it must"

# Gated memory clocks of release 1.4's wrappers under random traffic

MACRO_GATE := $(BUILD)/macro_gate
MACRO_GATE_RTL ?= $(addprefix $(LP_SOURCE)/rtl/,clock_gate.sv sram_256x128.sv sram_256x64.sv sram_128x64.sv)
MACRO_GATE_SEED ?= 1
MACRO_GATE_WRAPPERS = $(filter sram_%.sv,$(notdir $(MACRO_GATE_RTL)))
MACRO_GATE_SIM = $(SIM) $(RTL_MODELS) $(XCHECK)/models/lvt/asap7sc7p5t_SEQ_*.v tb/macro_gate_tb.sv \
    --top macro_gate_tb --seed $(MACRO_GATE_SEED)
MACRO_GATE_INPUTS = $(MACRO_GATE_RTL) tb/macro_gate_tb.sv $(RTL_MODELS) $(XCHECK)/models/models.done

.PHONY: macro-gate-check macro-gate-mutant

macro-gate-check: $(MACRO_GATE_INPUTS)
	@mkdir -p $(MACRO_GATE)
	$(MACRO_GATE_SIM) $(MACRO_GATE_RTL) > $(MACRO_GATE)/sim.log 2>&1 || { tail -20 $(MACRO_GATE)/sim.log; exit 1; }
	@grep -q 'MACRO GATE PASS' $(MACRO_GATE)/sim.log || { tail -20 $(MACRO_GATE)/sim.log; exit 1; }
	@grep -E '^sram_|MACRO GATE PASS' $(MACRO_GATE)/sim.log

# Each mutant rewires u_macro_gate in a copy of every wrapper and must fail on the clock edges.
# With the enable tied high the gate passes every edge, and with the unregistered request it
# passes the edge before the access instead of the access's own.
define macro_gate_mutant
	rm -rf $(MACRO_GATE)/$(1)
	@mkdir -p $(MACRO_GATE)/$(1)
	@test -n "$(MACRO_GATE_WRAPPERS)" || { echo "macro-gate-mutant: no wrapper in MACRO_GATE_RTL"; exit 1; }
	cp $(MACRO_GATE_RTL) $(MACRO_GATE)/$(1)/
	for wrapper in $(MACRO_GATE_WRAPPERS); do \
	    sed -i "/u_macro_gate/,/);/ s/\.enable\( *\)(enable_q)/.enable\1($(2))/" $(MACRO_GATE)/$(1)/$$wrapper; \
	    sed -n '/u_macro_gate/,/);/p' $(MACRO_GATE)/$(1)/$$wrapper | grep -q "\.enable *($(2))" \
	        || { echo "macro-gate-mutant: no gate enable to rewire in $$wrapper"; exit 1; }; \
	done
	@if $(MACRO_GATE_SIM) $(addprefix $(MACRO_GATE)/$(1)/,$(notdir $(MACRO_GATE_RTL))) \
	    > $(MACRO_GATE)/$(1)/sim.log 2>&1; then \
	    echo "macro-gate-mutant: the $(1) mutant passed"; exit 1; \
	fi
	@grep -q 'MACRO GATE FAIL.*macro clock edges' $(MACRO_GATE)/$(1)/sim.log \
	    || { tail -20 $(MACRO_GATE)/$(1)/sim.log; echo "macro-gate-mutant: $(1) failed for another reason"; exit 1; }
	@grep 'MACRO GATE FAIL' $(MACRO_GATE)/$(1)/sim.log
endef

macro-gate-mutant: $(MACRO_GATE_INPUTS)
	$(call macro_gate_mutant,enable_high,1'b1)
	$(call macro_gate_mutant,request,req)
	@echo "macro-gate-mutant: both broken gates failed, as they must"

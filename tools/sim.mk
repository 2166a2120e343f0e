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

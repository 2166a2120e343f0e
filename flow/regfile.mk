# Register-file slack at the slow and fast corners

REGFILE_DIR ?= $(VIEWS)/regfile
REGFILE_DB ?= $(VIEWS_DB)
REGFILE_THREADS ?= 4

# A database without a tree or routing takes REGFILE_CLOCK_TREE=0 and REGFILE_PARASITICS=placement.
REGFILE_CLOCK_TREE ?= 1
REGFILE_PARASITICS ?= spef
REGFILE_SPEF_SLOW ?= $(VIEWS)/$(TOP)_slow.spef
REGFILE_SPEF_FAST ?= $(VIEWS)/$(TOP)_fast.spef

ifeq ($(REGFILE_PARASITICS),spef)
regfile_slow_wires := $(REGFILE_SPEF_SLOW)
regfile_fast_wires := $(REGFILE_SPEF_FAST)
else ifeq ($(REGFILE_PARASITICS),placement)
regfile_slow_wires := placement
regfile_fast_wires := placement
else
$(error REGFILE_PARASITICS is $(REGFILE_PARASITICS), not spef or placement)
endif

define regfile_corner
	INPUT_DB=$(REGFILE_DB) CORNER=$(1) PARASITICS=$(2) CLOCK_TREE_BUILT=$(REGFILE_CLOCK_TREE) \
	    RESULTS=$(REGFILE_DIR) REPORTS=$(REGFILE_DIR) THREADS=$(REGFILE_THREADS) CONSTRAINTS=constraints/func$(MODE_SDC_SUFFIX).sdc \
	    $(LAYOUT) flow/report_regfile.tcl > $(REGFILE_DIR)/regfile_$(1).log 2>&1 \
	    || { tail -20 $(REGFILE_DIR)/regfile_$(1).log; exit 1; }
endef

.PHONY: regfile-report
regfile-report: $(REGFILE_DB) $(filter-out placement,$(regfile_slow_wires) $(regfile_fast_wires)) \
                flow/report_regfile.tcl flow/load_corner.tcl flow/libraries.tcl scripts/regfile_report.py
	@mkdir -p $(REGFILE_DIR)
	rm -f $(REGFILE_DIR)/regfile_slow.txt $(REGFILE_DIR)/regfile_fast.txt $(REGFILE_DIR)/regfile_slack.rst
	$(call regfile_corner,slow,$(regfile_slow_wires))
	$(call regfile_corner,fast,$(regfile_fast_wires))
	python3 scripts/regfile_report.py $(REGFILE_DIR)/regfile_slow.txt $(REGFILE_DIR)/regfile_fast.txt \
	    --out $(REGFILE_DIR)/regfile_slack.rst

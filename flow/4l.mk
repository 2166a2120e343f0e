# Release 3.0: the 4-lane derivative of the low-power 1.44 GHz part. It synthesizes release
# 1.4's RTL (release 1.3's with the low-power patch) at LANES = 4 and lays it out in a folder
# of its own, in an outline of its own, with the 1.44 GHz part's scripts and floorplan queries.
# The settings below are what the plan for the derivative changes (the plan, section on the
# 4-lane derivative); every other setting is release 1.4's.

L4 ?= $(BUILD)/4l
L4_RTL_PATCH := eco/four_lanes_rtl.patch
L4_PATCHES := $(LP_PATCHES) $(L4_RTL_PATCH)
L4_SOURCE := $(L4)/source
L4_RTL_FILES := $(patsubst rtl/%,$(L4_SOURCE)/rtl/%,$(RTL_FILES))
L4_RESULTS := $(L4)/pnr
L4_SPARE_RESULTS := $(L4)/spare/pnr

.PHONY: 4l-source 4l-synth 4l-place 4l-cts 4l-route 4l-layout 4l

# the RTL and bench of release 1.4 at LANES = 4
4l-source: $(L4_SOURCE)/design.json

$(L4_SOURCE)/design.json: design.json $(RTL_FILES) $(BENCH_FILES) $(L4_PATCHES) scripts/eco_design.py
	$(call patched_copy,$(L4_PATCHES))

# six threads, beside the 1.44 GHz flow, the grade and the low-power revision
L4_THREADS ?= 6

# What the plan changes for the derivative: the outline from its own placed area (run 34's
# placement, 11,403 um^2 with taps before the tree, for S = 239.76 um), no cell starting on a
# memory, since at 4 lanes the start's overflow otherwise passes one half and the placer moves
# lanes away from their banks, and a placement density of 0.50, since at 0.56 the tiles fill to
# 44 to 48% while the rows outside the memories average 42% (run 36). Release 1.4's other
# settings stay.
L4_SETTINGS ?= MACRO_CLOCK_GATES=1 CLOCK_GATE_COPIES=0 LOCK_CLOCK_NETWORK=1 KEEP_PORT_BUFFERS=1 \
    PLACE_DENSITY=0.50 PLACED_CELL_AREA=11403 START_OFF_MACROS=1

# the 1.44 GHz flow's targets, run in the derivative's folder on its RTL
L4_MAKE = $(MAKE) --no-print-directory BUILD=$(L4) L4=$(L4) THREADS=$(L4_THREADS) RESULTS=$(L4_RESULTS) \
    REPORTS=$(L4_RESULTS)/reports STAMPS=$(L4)/flow/stamps NETLIST=$(L4)/syn/dml_doa.v \
    RTL_FILES="$(L4_RTL_FILES)" SPARE_BASE=$(L4_RESULTS) PIN_PLACES=flow/pin_places_4l.tcl \
    $(L4_SETTINGS)

4l-synth: 4l-source
	$(L4_MAKE) synth

4l-place: 4l-source
	$(L4_MAKE) place

4l-cts: 4l-source
	$(L4_MAKE) cts

4l-route: 4l-source
	$(L4_MAKE) route

4l-layout: 4l-source
	$(L4_MAKE) gds

# any target of the 1.44 GHz flow in the derivative's folder: make 4l-make L4_TARGETS="..."
.PHONY: 4l-make
4l-make: 4l-source
	$(L4_MAKE) $(L4_TARGETS)

# Spare cells by release 1.2's plan in the derivative's routed layout, then the last setup
# misses of the flow's extracted timing mended by threshold swaps (flow/eco_timing.tcl), as in
# release 1.4. The ECO's layout is the derivative's final layout.
L4_ECO := $(L4)/eco_timing
L4_ECO_RESULTS := $(L4_ECO)/pnr

$(eval $(call eco_timing_stage,$(L4_ECO),$(L4_SPARE_RESULTS),$(L4_THREADS)))

4l: 4l-source
	$(L4_MAKE) spare
	$(MAKE) --no-print-directory $(L4_ECO_RESULTS)/final.gds

# The derivative's views and checks on its final layout (the ECO's), as release 1.4's (flow/lp.mk)
L4_VIEWS := $(L4)/views
L4_FINAL_MAKE = $(L4_MAKE) RESULTS=$(L4_ECO_RESULTS) REPORTS=$(L4_ECO_RESULTS)/reports \
    VIEWS=$(L4_VIEWS) SYN=$(L4)/syn HOLD_TREE_DB=$(L4_RESULTS)/11_repair_clock.odb \
    CHECK_DEF=$(L4_ECO_RESULTS)/final.def CHECK_FLAGS="--routed --spares $(SPARE_PREFIX) --no-pending" \
    LOGS=$(L4_SPARE_RESULTS)/logs ROUTE_LOG=spares.log \
    SPARE_RESULTS=$(L4_ECO_RESULTS) SPARE_REPORTS=$(L4_ECO_RESULTS)/reports \
    SCAN_TRACE_FLAGS="--spares $(SPARE_PREFIX)" PICTURE=$(L4)/dml_doa.png \
    $(foreach file,final.odb final.def final.v final.gds,-o $(L4_ECO_RESULTS)/$(file)) \
    $(foreach file,final.odb final.def final.v final.gds 13_detail_route.odb,-o $(L4_SPARE_RESULTS)/$(file)) \
    -o $(L4)/syn/dml_doa.v

.PHONY: views-4l 4l-views 4l-checks 4l-route-check 4l-picture 4l-equiv 4l-final-report 4l-pins-check
views-4l: 4l-views
4l-views: 4l
	$(L4_FINAL_MAKE) layout-views

4l-picture: 4l
	$(L4_FINAL_MAKE) picture

4l-final-report: 4l
	$(L4_FINAL_MAKE) final-report

4l-route-check: 4l
	$(L4_FINAL_MAKE) route-check

# every check runs, and the target fails at the end if one did
4l-checks: 4l
	failed=""; \
	for check in $(LP_CHECKS); do \
	    $(L4_FINAL_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "4l-checks: failed: $$failed"; exit 1; fi

4l-equiv: 4l
	$(L4_FINAL_MAKE) equiv

# The derivative's pins against its own committed pin plan (flow/pin_places_4l.tcl), written
# from its first routed layout by scripts/pin_places.py
4l-pins-check: 4l
	python3 scripts/pin_places.py --def $(L4_ECO_RESULTS)/final.def --check flow/pin_places_4l.tcl

.PHONY: 4l-power-report 4l-placed-check
4l-power-report:
	$(MAKE) power-report POWER_RUN=dml_doa_4l POWER_NETLIST=$(L4_ECO_RESULTS)/final.v \
	    POWER_TITLE="Power of release 3.0.1 on the bench workload"

# Its tiles meet the density target, so nothing of the floorplan check is pending for it.
4l-placed-check: 4l-source
	$(L4_MAKE) check CHECK_FLAGS=--no-pending

# The derivative in CI, beside the others: its flow through detailed routing to its final
# layout with the spares and the ECO, the constraints' early check, the placed slack and the
# floorplan and scan check on its placed layout, its bench at 4 lanes, the route check, its
# pins, the equivalence of its final netlist with its RTL and its final DEF against the
# signed-off one
.PHONY: ci-4l
ci-4l: 4l-source
	$(L4_MAKE) place
	signoff run signoff/dml_doa_4l.toml --early $(L4_RESULTS)/9_repair_timing.def --out $(BUILD)/signoff/4l_early
	$(L4_MAKE) report check CHECK_FLAGS=--no-pending
	python3 scripts/placed_slack.py $(L4_RESULTS)/reports/placed_slack.txt --pending signoff/pending
	signoff run signoff/dml_doa_4l.toml --only lock,design,bench --out $(BUILD)/signoff/4l_function -j 2
	$(MAKE) 4l
	$(MAKE) 4l-route-check 4l-pins-check
	$(MAKE) 4l-equiv
	$(MAKE) 4l-def-check

# The derivative's final DEF against the signed-off one
.PHONY: 4l-def-check
4l-def-check: 4l
	sha256sum --strict -c runs/43_final_def.sha256

# The memory clock gates' bench and its mutants on the derivative's wrappers, which the lane
# count leaves as release 1.4's
.PHONY: 4l-macro-gate-check
4l-macro-gate-check: 4l-source
	$(MAKE) macro-gate-check macro-gate-mutant MACRO_GATE=$(L4)/macro_gate \
	    MACRO_GATE_RTL="$(addprefix $(L4_SOURCE)/rtl/,clock_gate.sv sram_256x128.sv sram_256x64.sv sram_128x64.sv)"

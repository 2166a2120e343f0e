# Release 1.4.1: the low-power revision of the 1.44 GHz part. It synthesizes release 1.3.1's
# RTL with the low-power patch (each memory clocked through a gate in its wrapper) and lays it
# out in a folder of its own with the 1.44 GHz part's scripts, floorplan queries, outline,
# pins and period. The settings below are what the plan for the revision changes (the plan,
# section on the low-power revision); every other setting is the 1.44 GHz part's.

LP ?= $(BUILD)/lp
LP_RTL_PATCH := eco/low_power_rtl.patch
LP_PATCHES := $(MEND_PATCHES) $(LP_RTL_PATCH)
LP_SOURCE := $(LP)/source
LP_RTL_FILES := $(patsubst rtl/%,$(LP_SOURCE)/rtl/%,$(RTL_FILES))
LP_RESULTS := $(LP)/pnr
LP_SPARE_RESULTS := $(LP)/spare/pnr

.PHONY: lp-source lp-synth lp-place lp-cts lp-route lp-layout lp

# the RTL and bench of release 1.3.1 with the low-power patch
lp-source: $(LP_SOURCE)/design.json

$(LP_SOURCE)/design.json: design.json $(RTL_FILES) $(BENCH_FILES) $(LP_PATCHES) scripts/eco_design.py
	$(call patched_copy,$(LP_PATCHES))

# six threads, beside the 1.44 GHz flow and the grade
LP_THREADS ?= 6

# What the plan changes for the revision: the memories' clock gates take the feed that the
# memories took, the tree builder makes no copies of clock buffers, repairs behind the tree
# leave the clock network alone, repairs keep every port buffer (run 31's setup repair removed
# that of reg_addr[3]), and placement aims at a density of 0.56, since at 0.52 lane 6 kept only
# 89% of its registers in tile 3 (run 29), and no cell starts on a memory, since with the mend
# lane 2 kept only 886 of its 1,197 registers in tile 1 (run 39).
LP_SETTINGS ?= MACRO_CLOCK_GATES=1 CLOCK_GATE_COPIES=0 LOCK_CLOCK_NETWORK=1 KEEP_PORT_BUFFERS=1 PLACE_DENSITY=0.56 \
    START_OFF_MACROS=1

# the 1.44 GHz flow's targets, run in the revision's folder on its RTL
LP_MAKE = $(MAKE) --no-print-directory BUILD=$(LP) LP=$(LP) THREADS=$(LP_THREADS) RESULTS=$(LP_RESULTS) \
    REPORTS=$(LP_RESULTS)/reports STAMPS=$(LP)/flow/stamps NETLIST=$(LP)/syn/dml_doa.v \
    RTL_FILES="$(LP_RTL_FILES)" SPARE_BASE=$(LP_RESULTS) PIN_PLACES=flow/pin_places.tcl \
    $(LP_SETTINGS)

lp-synth: lp-source
	$(LP_MAKE) synth

lp-place: lp-source
	$(LP_MAKE) place

lp-cts: lp-source
	$(LP_MAKE) cts

lp-route: lp-source
	$(LP_MAKE) route

lp-layout: lp-source
	$(LP_MAKE) gds

# Spare cells by release 1.2's plan in the revision's routed layout, then the last setup misses
# of the flow's extracted timing mended by threshold swaps (flow/eco_timing.tcl), which keep
# every wire. The ECO's layout is the revision's final layout.
LP_ECO := $(LP)/eco_timing
LP_ECO_RESULTS := $(LP_ECO)/pnr

$(eval $(call eco_timing_stage,$(LP_ECO),$(LP_SPARE_RESULTS),$(LP_THREADS)))

lp: lp-source
	$(LP_MAKE) spare
	$(MAKE) --no-print-directory $(LP_ECO_RESULTS)/final.gds

# any target of the 1.44 GHz flow in the revision's folder: make lp-make LP_TARGETS="..."
.PHONY: lp-make
lp-make: lp-source
	$(LP_MAKE) $(LP_TARGETS)

# The revision's views and checks on its final layout (the ECO's). Its results are never remade
# from other stages (-o). The spare cells stay out of the scan chains, so the scan checks leave
# out cells of the spare prefix and count them. The ECO routes nothing, so the route check reads
# the logs of the spare stage's routes.
LP_VIEWS := $(LP)/views
LP_FINAL_MAKE = $(LP_MAKE) RESULTS=$(LP_ECO_RESULTS) REPORTS=$(LP_ECO_RESULTS)/reports \
    VIEWS=$(LP_VIEWS) SYN=$(LP)/syn HOLD_TREE_DB=$(LP_RESULTS)/11_repair_clock.odb \
    CHECK_DEF=$(LP_ECO_RESULTS)/final.def CHECK_FLAGS="--routed --spares $(SPARE_PREFIX)" \
    LOGS=$(LP_SPARE_RESULTS)/logs ROUTE_LOG=spares.log \
    SPARE_RESULTS=$(LP_ECO_RESULTS) SPARE_REPORTS=$(LP_ECO_RESULTS)/reports \
    SCAN_TRACE_FLAGS="--spares $(SPARE_PREFIX)" PICTURE=$(LP)/dml_doa.png \
    $(foreach file,final.odb final.def final.v final.gds,-o $(LP_ECO_RESULTS)/$(file)) \
    $(foreach file,final.odb final.def final.v final.gds 13_detail_route.odb,-o $(LP_SPARE_RESULTS)/$(file)) \
    -o $(LP)/syn/dml_doa.v

LP_CHECKS = scan-sim xcheck check vt-check clock-report route-check hold-report spare-check

# The revision's hand-off views in build/lp/views/ (GDS, LEF, Liberty at SS and FF, each in a
# session of its own, the final netlist, SPEF, the SDC of each mode and the register-file
# report), from its final database
.PHONY: views-lp lp-views lp-checks lp-route-check lp-picture lp-equiv lp-final-report lp-pins-check
views-lp: lp-views
lp-views: lp
	$(LP_FINAL_MAKE) layout-views

lp-picture: lp
	$(LP_FINAL_MAKE) picture

lp-final-report: lp
	$(LP_FINAL_MAKE) final-report

lp-route-check: lp
	$(LP_FINAL_MAKE) route-check

# every check runs, and the target fails at the end if one did
lp-checks: lp
	failed=""; \
	for check in $(LP_CHECKS); do \
	    $(LP_FINAL_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "lp-checks: failed: $$failed"; exit 1; fi

# equivalence of the revision's final netlist with its RTL
lp-equiv: lp
	$(LP_FINAL_MAKE) equiv

lp-pins-check: lp
	python3 scripts/pin_places.py --def $(LP_ECO_RESULTS)/final.def --check flow/pin_places.tcl

# the revision's workload power by class, unit and memory, from its sign-off run
.PHONY: lp-power-report
lp-power-report:
	$(MAKE) power-report POWER_RUN=dml_doa_lp POWER_NETLIST=$(LP_ECO_RESULTS)/final.v \
	    POWER_TITLE="Power of release 1.4.1 on the bench workload"

# The revision's placed layout against the floorplan and scan targets
.PHONY: lp-placed-check
lp-placed-check: lp-source
	$(LP_MAKE) check

# The revision in CI, beside the 1.44 GHz flow and the grade: its flow through detailed routing
# to its final layout with the spares, the constraints' early check, the placed slack and the
# floorplan and scan check on its placed layout, the route check, its pins, the equivalence of
# its final netlist with its RTL and the memory clock gates' bench (with cell models of its own,
# since the 1.44 GHz flow builds build/xcheck at the same time)
.PHONY: ci-lp
ci-lp: lp-source
	$(LP_MAKE) place
	signoff run signoff/dml_doa_lp.toml --early $(LP_RESULTS)/9_repair_timing.def --out $(BUILD)/signoff/lp_early
	$(LP_MAKE) report check
	python3 scripts/placed_slack.py $(LP_RESULTS)/reports/placed_slack.txt --pending signoff/pending
	signoff run signoff/dml_doa_lp.toml --only lock,design,bench --out $(BUILD)/signoff/lp_function -j 2
	$(MAKE) macro-gate-check macro-gate-mutant XCHECK=$(LP)/xcheck MACRO_GATE=$(LP)/macro_gate
	$(MAKE) lp
	$(MAKE) lp-route-check lp-pins-check
	$(MAKE) lp-equiv
	$(MAKE) lp-def-check

# The revision's final DEF against the signed-off one
.PHONY: lp-def-check
lp-def-check: lp
	sha256sum --strict -c runs/41_final_def.sha256

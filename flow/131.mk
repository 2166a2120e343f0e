# Release 1.3.1: release 1.3's RTL (release 1.0's with the patches of ECO 1 and ECO 2) with the
# mend of a register read met by a clk reset, synthesized and laid out anew at 1.44 GHz in a
# folder of its own, with the 1.44 GHz part's scripts, settings, outline and pins, the spare
# cells of release 1.2's plan and a last ECO of threshold swaps. Releases 1.4.1, 2.0.1 and
# 3.0.1 stack their patches on these.

R131 ?= $(BUILD)/131
MEND_RTL_PATCH := eco/reset_read_rtl.patch
MEND_TESTS_PATCH := eco/reset_read_tests.patch
MEND_PATCHES := $(ECO2_PATCHES) $(MEND_RTL_PATCH) $(MEND_TESTS_PATCH)
R131_SOURCE := $(R131)/source
R131_RTL_FILES := $(patsubst rtl/%,$(R131_SOURCE)/rtl/%,$(RTL_FILES))
R131_RESULTS := $(R131)/pnr
R131_SPARE_RESULTS := $(R131)/spare/pnr

.PHONY: 131-source 131-synth 131-place 131-cts 131-route 131-layout 131 131-make

# the RTL and bench of release 1.3 with the mend and its test
131-source: $(R131_SOURCE)/design.json

$(R131_SOURCE)/design.json: design.json $(RTL_FILES) $(BENCH_FILES) $(MEND_PATCHES) scripts/eco_design.py
	$(call patched_copy,$(MEND_PATCHES))

# the new bench on release 1.3's RTL, where the reset_read run must fail
$(R131)/release_source/design.json: design.json $(RTL_FILES) $(BENCH_FILES) $(ECO2_PATCHES) $(MEND_TESTS_PATCH) \
                                    scripts/eco_design.py
	$(call patched_copy,$(ECO2_PATCHES) $(MEND_TESTS_PATCH))

R131_THREADS ?= 6

# What differs from release 1.3's settings: placement aims at a density of 0.56 and no cell
# starts on a memory, since at 0.52 the placer took lane 0 out of tile 0 (532 of its 1,197
# registers stayed, run 39), and the tree builder makes no copies of clock buffers, which hung
# 245 port registers from other branches (run 39), as in release 1.4.1. The port buffers are
# held through the repairs, as in releases 1.4.1 and 3.0.1, since the placement repair took
# those of 18 reg_addr inputs away and left the ports on logic (run 40).
R131_SETTINGS ?= PLACE_DENSITY=0.56 START_OFF_MACROS=1 CLOCK_GATE_COPIES=0 KEEP_PORT_BUFFERS=1

R131_MAKE = $(MAKE) --no-print-directory BUILD=$(R131) R131=$(R131) THREADS=$(R131_THREADS) RESULTS=$(R131_RESULTS) \
    REPORTS=$(R131_RESULTS)/reports STAMPS=$(R131)/flow/stamps NETLIST=$(R131)/syn/dml_doa.v \
    RTL_FILES="$(R131_RTL_FILES)" SPARE_BASE=$(R131_RESULTS) PIN_PLACES=flow/pin_places.tcl \
    $(R131_SETTINGS)

131-synth: 131-source
	$(R131_MAKE) synth

131-place: 131-source
	$(R131_MAKE) place

131-cts: 131-source
	$(R131_MAKE) cts

131-route: 131-source
	$(R131_MAKE) route

131-layout: 131-source
	$(R131_MAKE) gds

# any target of the 1.44 GHz flow in the release's folder: make 131-make R131_TARGETS="..."
131-make: 131-source
	$(R131_MAKE) $(R131_TARGETS)

# spares, then threshold swaps on the last setup misses
R131_ECO := $(R131)/eco_timing
R131_ECO_RESULTS := $(R131_ECO)/pnr

$(eval $(call eco_timing_stage,$(R131_ECO),$(R131_SPARE_RESULTS),$(R131_THREADS)))

131: 131-source
	$(R131_MAKE) spare
	$(MAKE) --no-print-directory $(R131_ECO_RESULTS)/final.gds

# The release's views and checks on its final layout (the ECO's), as release 1.4's
# (flow/lp.mk)
R131_VIEWS := $(R131)/views
R131_FINAL_MAKE = $(R131_MAKE) RESULTS=$(R131_ECO_RESULTS) REPORTS=$(R131_ECO_RESULTS)/reports \
    VIEWS=$(R131_VIEWS) SYN=$(R131)/syn HOLD_TREE_DB=$(R131_RESULTS)/11_repair_clock.odb \
    CHECK_DEF=$(R131_ECO_RESULTS)/final.def CHECK_FLAGS="--routed --spares $(SPARE_PREFIX)" \
    LOGS=$(R131_SPARE_RESULTS)/logs ROUTE_LOG=spares.log \
    SPARE_RESULTS=$(R131_ECO_RESULTS) SPARE_REPORTS=$(R131_ECO_RESULTS)/reports \
    SCAN_TRACE_FLAGS="--spares $(SPARE_PREFIX)" PICTURE=$(R131)/dml_doa.png \
    $(foreach file,final.odb final.def final.v final.gds,-o $(R131_ECO_RESULTS)/$(file)) \
    $(foreach file,final.odb final.def final.v final.gds 13_detail_route.odb,-o $(R131_SPARE_RESULTS)/$(file)) \
    -o $(R131)/syn/dml_doa.v

R131_CHECKS = scan-sim xcheck check vt-check clock-report route-check hold-report spare-check

.PHONY: views views-131 131-views 131-checks 131-route-check 131-picture 131-equiv 131-final-report 131-pins-check
views: 131-views
views-131: 131-views
131-views: 131
	$(R131_FINAL_MAKE) layout-views

131-picture: 131
	$(R131_FINAL_MAKE) picture

131-final-report: 131
	$(R131_FINAL_MAKE) final-report

131-route-check: 131
	$(R131_FINAL_MAKE) route-check

# every check runs, and the target fails at the end if one did
131-checks: 131
	failed=""; \
	for check in $(R131_CHECKS); do \
	    $(R131_FINAL_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	$(R131_MAKE) lanes-check XCHECK=$(R131)/xcheck || failed="$$failed lanes-check"; \
	if [ -n "$$failed" ]; then echo "131-checks: failed: $$failed"; exit 1; fi

131-equiv: 131
	$(R131_FINAL_MAKE) equiv

# the pins of release 1.3, which its floorplan sources
131-pins-check: 131
	python3 scripts/pin_places.py --def $(R131_ECO_RESULTS)/final.def --check flow/pin_places.tcl

.PHONY: 131-power-report 131-placed-check 131-bench-release
131-power-report:
	$(MAKE) power-report POWER_RUN=dml_doa_131 POWER_NETLIST=$(R131_ECO_RESULTS)/final.v \
	    POWER_TITLE="Power of release 1.3.1 on the bench workload"

131-placed-check: 131-source
	$(R131_MAKE) check

# The bench with the new run on release 1.3's RTL: that run alone must fail there, and it passes
# on the mend.
131-bench-release: $(R131)/release_source/design.json
	signoff run signoff/dml_doa_131.toml --only design,bench -D r131=$(R131) -D source=$(R131)/release_source \
	    --out $(BUILD)/signoff/131_release > $(R131)/bench_release.log 2>&1; \
	status=$$?; tail -5 $(R131)/bench_release.log; \
	[ $$status -ne 0 ] || { echo "131-bench-release: the bench passed on release 1.3's RTL"; exit 1; }
	grep -q 'fail run/test=[a-z_,]*reset_read' $(R131)/bench_release.log \
	    || { echo "131-bench-release: the reset_read run did not fail"; exit 1; }
	[ $$(grep -c 'fail run/' $(R131)/bench_release.log) -eq 1 ] \
	    || { echo "131-bench-release: another run failed as well"; exit 1; }

# The release in CI, beside the others: its flow through detailed routing to its final layout
# with the spares and the ECO, the constraints' early check, the placed slack and the floorplan
# and scan check on its placed layout, the route, Vt, four-state and scan checks, the lane
# parameter check, its pins, the equivalence of its final netlist with its RTL and its final
# DEF against the signed-off one
.PHONY: ci-131
ci-131: 131-source
	$(R131_MAKE) place
	signoff run signoff/dml_doa_131.toml --early $(R131_RESULTS)/9_repair_timing.def --out $(BUILD)/signoff/131_early
	$(R131_MAKE) report check
	python3 scripts/placed_slack.py $(R131_RESULTS)/reports/placed_slack.txt --pending signoff/pending
	$(MAKE) 131
	$(MAKE) 131-route-check 131-pins-check
	$(R131_FINAL_MAKE) vt-check
	$(R131_FINAL_MAKE) xcheck
	$(R131_MAKE) lanes-check
	$(R131_FINAL_MAKE) scan-sim
	$(MAKE) 131-equiv
	$(MAKE) 131-def-check

.PHONY: 131-def-check
131-def-check: 131
	sha256sum --strict -c runs/45_final_def.sha256

# Release 2.0.1: the 1.6 GHz speed grade of dml_doa. It synthesizes release 1.3.1's RTL
# (release 1.0's with the patches of ECO 1, ECO 2 and the register-read mend) for a main period of 625 ps and lays it out in a
# folder of its own with the 1.44 GHz part's scripts, floorplan queries, outline and pins. The
# settings below are what the plan for the grade changes (the plan, section on the 1.6 GHz
# grade); every other setting is the 1.44 GHz part's.

GRADE ?= $(BUILD)/1g6
GRADE_PERIOD_NS = 0.625
GRADE_PERIOD_PS = 625
GRADE_SOURCE := $(GRADE)/source
GRADE_RTL_FILES := $(patsubst rtl/%,$(GRADE_SOURCE)/rtl/%,$(RTL_FILES))
GRADE_SDC_FILES := constraints/func_1g6.sdc constraints/shift_1g6.sdc constraints/flow_1g6.sdc
GRADE_RESULTS := $(GRADE)/pnr
GRADE_SPARE_RESULTS := $(GRADE)/spare/pnr

.PHONY: grade-source grade-synth grade-place grade-cts grade-route grade-layout grade

# the RTL and bench of release 1.3.1, with a design description at the grade's period
grade-source: $(GRADE_SOURCE)/design.json

$(GRADE_SOURCE)/design.json: design.json $(RTL_FILES) $(BENCH_FILES) $(MEND_PATCHES) scripts/eco_design.py \
                             constraints/func_1g6.sdc
	$(call patched_copy,$(MEND_PATCHES),--period-ns $(GRADE_PERIOD_NS) --sdc constraints/func_1g6.sdc)

# The grade's runs take six threads beside the 1.44 GHz flow's eight; CI gives it three.
GRADE_THREADS ?= 6

# What the plan changes for the grade: repairs may change Vt, SLVT cells with 20 ps to spare
# go back to LVT after the last repair down to 27% of the cells, placement aims at a density of
# 0.56, since the grade's pair tiles fill to 50 to 51%, and repairs keep the buffers of the reset
# pins, since run 39's setup repair removed that of rst_n. Holding every port buffer left port
# inputs 1 to 6 ps short of setup at SS in run 39, since the repairs could no longer trade the
# port buffers against the hold buffers behind them. No cell starts on a memory, since with the
# mend lane 7 kept only 1,035 of its 1,197 registers in tile 3 (run 39).
GRADE_SETTINGS ?= SYNTH_LEAK_PRICE=0.1 KEEP_SIZING_VT=0 VT_RECOVER_TARGET=27 VT_RECOVER_MARGIN=20 \
    VT_RECOVER_SCRIPT=flow/vt_recover.tcl PLACE_DENSITY=0.56 KEEP_PORT_BUFFERS=1 \
    KEEP_PORT_BUFFER_PINS="rst_n reg_rst_n" START_OFF_MACROS=1

# The 1.44 GHz flow's targets, run in the grade's folder on its RTL and constraints
GRADE_MAKE = $(MAKE) --no-print-directory BUILD=$(GRADE) GRADE=$(GRADE) THREADS=$(GRADE_THREADS) RESULTS=$(GRADE_RESULTS) \
    REPORTS=$(GRADE_RESULTS)/reports STAMPS=$(GRADE)/flow/stamps NETLIST=$(GRADE)/syn/dml_doa.v \
    RTL_FILES="$(GRADE_RTL_FILES)" SDC_FILE=constraints/flow_1g6.sdc SDC_FILES="$(SDC_FILES) $(GRADE_SDC_FILES)" \
    CLK_PERIOD_PS=$(GRADE_PERIOD_PS) MODE_SDC_SUFFIX=_1g6 SPARE_BASE=$(GRADE_RESULTS) PIN_PLACES=flow/pin_places.tcl \
    $(GRADE_SETTINGS)

grade-synth: grade-source
	$(GRADE_MAKE) synth

grade-place: grade-source
	$(GRADE_MAKE) place

grade-cts: grade-source
	$(GRADE_MAKE) cts

grade-route: grade-source
	$(GRADE_MAKE) route

grade-layout: grade-source
	$(GRADE_MAKE) gds

# Spare cells by release 1.2's plan (mix, grid and reach) in the grade's routed layout, then
# the last setup misses mended by threshold swaps at the grade's period, as in release 1.4.1.
# Run 39 missed setup by 5.9 ps at SS on port inputs, whose held port buffers and hold buffers
# the route's repair could no longer trade. The ECO's layout is the grade's final layout.
GRADE_ECO := $(GRADE)/eco_timing
GRADE_ECO_RESULTS := $(GRADE_ECO)/pnr

$(eval $(call eco_timing_stage,$(GRADE_ECO),$(GRADE_SPARE_RESULTS),$(GRADE_THREADS)))

grade: grade-source
	$(GRADE_MAKE) spare
	$(MAKE) --no-print-directory SDC_FILE=constraints/flow_1g6.sdc $(GRADE_ECO_RESULTS)/final.gds

# Setup endpoints that fail at the grade's period, by class (scripts/gap_classes.py): on the
# routed and extracted database of release 1.3 (gap-1.3), or on the grade's placed database
# (grade-gap-placed)
.PHONY: gap-report gap-1.3 grade-gap-placed
GAP_DB ?= $(RESULTS)/9_repair_timing.odb
GAP_DIR ?= $(REPORTS)
GAP_ENV ?=
GAP_TITLE ?= Failing setup endpoints at 625 ps

gap-report: flow/report_gap.tcl scripts/gap_classes.py constraints/func_1g6.sdc
	@mkdir -p $(GAP_DIR) $(LOGS)
	$(GAP_ENV) INPUT_DB=$(GAP_DB) SDC_FILE=constraints/func_1g6.sdc GAP_REPORT=$(GAP_DIR)/gap.txt \
	    $(LAYOUT) flow/report_gap.tcl > $(GAP_DIR)/report_gap.log 2>&1 || { tail -20 $(GAP_DIR)/report_gap.log; exit 1; }
	python3 scripts/gap_classes.py $(GAP_DIR)/gap.txt --title "$(GAP_TITLE)" --out $(GAP_DIR)/gap_classes.rst

gap-1.3: $(ECO2_RESULTS)/final.odb
	$(MAKE) --no-print-directory gap-report GAP_DB=$(ECO2_RESULTS)/final.odb GAP_DIR=$(ECO2)/gap_1g6 \
	    GAP_ENV="$(POST_CTS) SPEF_SLOW=$(ECO2)/views/$(TOP)_slow.spef" \
	    GAP_TITLE="Release 1.3 (routed, extracted, SS) at 625 ps"

grade-gap-placed: grade-source
	$(GRADE_MAKE) place
	$(GRADE_MAKE) gap-report GAP_DIR=$(GRADE_RESULTS)/reports/gap_placed GAP_TITLE="The grade, placed (SS, ideal clocks)"

# any target of the 1.44 GHz flow in the grade's folder: make grade-make GRADE_TARGETS="..."
.PHONY: grade-make
grade-make: grade-source
	$(GRADE_MAKE) $(GRADE_TARGETS)

# The grade's views and checks on its final layout (the ECO's). Its results are never remade
# from other stages (-o). The ECO routes nothing, so the route check reads the logs of the
# spare stage's routes. The spare cells stay out of the scan chains, so the scan
# checks leave out cells of the spare prefix and count them. The tree builder's copies of the
# south port branch's buffer hang 180 port registers from the trunk, an open item of the grade,
# so its clock report counts them without failing.
GRADE_VIEWS := $(GRADE)/views
GRADE_FINAL_MAKE = $(GRADE_MAKE) RESULTS=$(GRADE_ECO_RESULTS) REPORTS=$(GRADE_ECO_RESULTS)/reports \
    VIEWS=$(GRADE_VIEWS) SYN=$(GRADE)/syn HOLD_TREE_DB=$(GRADE_RESULTS)/11_repair_clock.odb \
    CHECK_DEF=$(GRADE_ECO_RESULTS)/final.def CHECK_FLAGS="--routed --spares $(SPARE_PREFIX)" \
    LOGS=$(GRADE_SPARE_RESULTS)/logs ROUTE_LOG=spares.log \
    SPARE_RESULTS=$(GRADE_ECO_RESULTS) SPARE_REPORTS=$(GRADE_ECO_RESULTS)/reports \
    SCAN_TRACE_FLAGS="--spares $(SPARE_PREFIX)" PICTURE=$(GRADE)/dml_doa.png CLOCK_SUMMARY_FLAGS= \
    $(foreach file,final.odb final.def final.v final.gds,-o $(GRADE_ECO_RESULTS)/$(file)) \
    $(foreach file,final.odb final.def final.v final.gds 13_detail_route.odb,-o $(GRADE_SPARE_RESULTS)/$(file)) \
    -o $(GRADE)/syn/dml_doa.v

GRADE_CHECKS = scan-sim xcheck check vt-check clock-report route-check hold-report spare-check

# The grade's hand-off views in build/1g6/views/ (GDS, LEF, Liberty at SS and FF, each in a
# session of its own, the final netlist, SPEF, the SDC of each mode and the register-file
# report), from its final database
.PHONY: views-1g6 grade-views grade-checks grade-route-check grade-picture grade-equiv grade-final-report
views-1g6: grade-views
grade-views: grade
	$(GRADE_FINAL_MAKE) layout-views

grade-picture: grade
	$(GRADE_FINAL_MAKE) picture

grade-final-report: grade
	$(GRADE_FINAL_MAKE) final-report

grade-route-check: grade
	$(GRADE_FINAL_MAKE) route-check

# every check runs, and the target fails at the end if one did
grade-checks: grade
	failed=""; \
	for check in $(GRADE_CHECKS); do \
	    $(GRADE_FINAL_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "grade-checks: failed: $$failed"; exit 1; fi

# The grade's placed layout against the floorplan and scan targets. Vt is recovered after the
# last repair, so the SLVT share is judged on the final layout's cells; the pair tiles' density
# stands under its pending row.
.PHONY: grade-placed-check
grade-placed-check: grade
	$(GRADE_MAKE) check CHECK_FLAGS="--slvt-def $(GRADE_ECO_RESULTS)/final.def"

# equivalence of the grade's final netlist with its RTL
grade-equiv: grade
	$(GRADE_FINAL_MAKE) equiv

# The grade's final DEF against the signed-off one
.PHONY: grade-def-check
grade-def-check: grade
	sha256sum --strict -c runs/42_final_def.sha256

# The grade's pins against release 1.3's: the committed place_pin file, which its floorplan
# sources, must be what the grade's final DEF gives (and, in CI, what release 1.0's gives).
.PHONY: grade-pins-check pins-check
grade-pins-check: grade
	python3 scripts/pin_places.py --def $(GRADE_ECO_RESULTS)/final.def --check flow/pin_places.tcl

pins-check: $(RESULTS)/final.def
	python3 scripts/pin_places.py --def $(RESULTS)/final.def --check flow/pin_places.tcl

# The grade in CI, beside the 1.44 GHz flow: its flow through detailed routing to its final
# layout with the spares, the constraints' early check and the placed slack on its placed
# database, the floorplan and scan check of its placed layout, the route check, its pins, and
# the equivalence of its final netlist with its RTL
.PHONY: ci-grade
ci-grade: grade-source
	$(GRADE_MAKE) place
	signoff run signoff/dml_doa_1g6.toml --early $(GRADE_RESULTS)/9_repair_timing.def --out $(BUILD)/signoff/grade_early
	$(GRADE_MAKE) report
	python3 scripts/placed_slack.py $(GRADE_RESULTS)/reports/placed_slack.txt --pending signoff/pending
	$(MAKE) grade
	$(MAKE) grade-placed-check grade-route-check grade-pins-check
	$(MAKE) grade-equiv
	$(MAKE) grade-def-check

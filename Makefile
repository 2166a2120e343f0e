# dml_doa: synthesis, floorplan, scan, power grid, placement, clock tree, routing and GDS

export FLOW_HOME ?= /opt/orfs/flow
export THREADS ?= 8
export TOP := dml_doa

include tools/tools.mk
include flow/config.mk

BUILD := build
SYN := $(BUILD)/syn
export RESULTS ?= $(BUILD)/pnr
export REPORTS ?= $(RESULTS)/reports
STAMPS ?= $(BUILD)/flow/stamps
LOGS = $(RESULTS)/logs

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILES := constraints/func.sdc constraints/shift.sdc constraints/flow.sdc
export NETLIST ?= $(SYN)/dml_doa.v

.DELETE_ON_ERROR:
.PHONY: all synth floorplan scan pdn place cts route gds report picture check early clean FORCE \
    final-report route-check clock-report vt-check

all: gds report picture check

# Setup margin of the threshold swaps after routing, in ps
ECO_SETUP_MARGIN = 2

# $(call eco_timing_stage,ECO FOLDER,SPARE RESULTS,THREADS): the ECO stage's rules, extraction of
# the spare stage's layout at each corner and threshold swaps on it, for each release that has one
define eco_timing_stage
$(1)/spef/$(TOP)_%.spef: $(2)/final.odb flow/view_spef.tcl
	@mkdir -p $$(@D)
	INPUT_DB=$$< THREADS=$(3) CORNER=$$* EXTRACTION_MODEL=$$(VIEWS_EXTRACTION_MODEL_$$*) SPEF_OUT=$$@ \
	    $$(LAYOUT) flow/view_spef.tcl > $$(@D)/spef_$$*.log 2>&1 || { tail -20 $$(@D)/spef_$$*.log; exit 1; }
	grep -q '^\*D_NET' $$@

$(1)/pnr/final.odb: $(2)/final.odb $(1)/spef/$(TOP)_slow.spef $(1)/spef/$(TOP)_fast.spef flow/eco_timing.tcl flow/load.tcl
	@mkdir -p $(1)/pnr/logs $(1)/pnr/reports
	$$(POST_CTS) KEEP_SIZING_VT=0 THREADS=$(3) INPUT_DB=$$< RESULTS=$(1)/pnr REPORTS=$(1)/pnr/reports \
	    SPEF_SLOW=$(1)/spef/$(TOP)_slow.spef SPEF_FAST=$(1)/spef/$(TOP)_fast.spef ECO_SETUP_MARGIN=$$(ECO_SETUP_MARGIN) \
	    $$(LAYOUT) flow/eco_timing.tcl > $(1)/pnr/logs/eco_timing.log 2>&1 \
	    || { tail -20 $(1)/pnr/logs/eco_timing.log; exit 1; }
	grep 'ECO:' $(1)/pnr/logs/eco_timing.log

$(1)/pnr/final.def $(1)/pnr/final.v: $(1)/pnr/final.odb

$(1)/pnr/final.gds: $(1)/pnr/final.def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $$< --out $$@ > $(1)/pnr/logs/merge_gds.log 2>&1 \
	    || { tail -20 $(1)/pnr/logs/merge_gds.log; exit 1; }
endef

# hand-off views and the register file report
include flow/views.mk flow/regfile.mk

# ECO 1 on the release database
include flow/eco.mk

# spare cells on the ECO database
include flow/spare.mk

# ECO 2 on the spare cells of release 1.2
include flow/eco2.mk

# release 1.3 with the mend of a register read met by a clk reset
include flow/131.mk

# the 1.6 GHz speed grade
include flow/grade.mk

# the low-power revision of the 1.44 GHz part
include flow/lp.mk

# the 4-lane derivative of the low-power part
include flow/4l.mk

# A stage reruns when the sum of its inputs (files, settings and the sum of the stage
# before) changes; file dates alone do not count.
define content_sum
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE %.odb,$^); echo '$(foreach name,$(1),$(name)=$($(name)))'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

define layout_stage
	@mkdir -p $(LOGS) $(REPORTS)
	$(3) INPUT_DB=$(2) $(LAYOUT) flow/$(1).tcl > $(LOGS)/$(1).log 2>&1 || { tail -20 $(LOGS)/$(1).log; exit 1; }
endef

# synthesis
synth: $(SYN)/dml_doa.v

$(STAMPS)/synth.sum: $(RTL_FILES) tools/synth.tcl $(SDC_FILES) FORCE
	$(call content_sum,SYNTH_LEAK_PRICE)

$(SYN)/dml_doa.v: $(STAMPS)/synth.sum
	@mkdir -p $(SYN)
	RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC_FILE) SYNTH_REPORTS=$(SYN) SYNTH_NETLIST=$@ \
	    $(SYNTHESIS) > $(SYN)/synth.log 2>&1 || { tail -20 $(SYN)/synth.log; exit 1; }
	python3 scripts/netlist_stats.py $@ --macros $(MACROS) --slvt-limit 32 --out $(SYN)/cells_by_unit.txt

# setup
$(STAMPS)/setup.sum: $(NETLIST) flow/setup.tcl flow/libraries.tcl $(SDC_FILES) FORCE
	$(call content_sum,$(SETUP_VARS))

$(RESULTS)/1_setup.odb: $(STAMPS)/setup.sum
	$(call layout_stage,setup)

# floorplan
floorplan: $(RESULTS)/2_floorplan.odb

$(STAMPS)/floorplan.sum: $(STAMPS)/setup.sum $(RESULTS)/1_setup.odb flow/floorplan.tcl flow/load.tcl $(PIN_PLACES) FORCE
	$(call content_sum,$(FLOORPLAN_VARS))

$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sum
	$(call layout_stage,floorplan,$(RESULTS)/1_setup.odb)

# scan flops
scan: $(RESULTS)/3_scan.odb

$(STAMPS)/scan.sum: $(STAMPS)/floorplan.sum $(RESULTS)/2_floorplan.odb flow/scan.tcl FORCE
	$(call content_sum,$(SCAN_VARS))

$(RESULTS)/3_scan.odb: $(STAMPS)/scan.sum
	$(call layout_stage,scan,$(RESULTS)/2_floorplan.odb)

# power grid
pdn: $(RESULTS)/4_pdn.odb

$(STAMPS)/pdn.sum: $(STAMPS)/scan.sum $(RESULTS)/3_scan.odb flow/pdn.tcl FORCE
	$(call content_sum,$(PDN_VARS))

$(RESULTS)/4_pdn.odb: $(STAMPS)/pdn.sum
	$(call layout_stage,pdn,$(RESULTS)/3_scan.odb)

# placement
place: $(RESULTS)/9_repair_timing.odb

$(STAMPS)/global_place.sum: $(STAMPS)/pdn.sum $(RESULTS)/4_pdn.odb flow/global_place.tcl FORCE
	$(call content_sum,$(PLACE_VARS))

$(RESULTS)/5_global.odb: $(STAMPS)/global_place.sum
	$(call layout_stage,global_place,$(RESULTS)/4_pdn.odb)

$(STAMPS)/scan_stitch.sum: $(STAMPS)/global_place.sum $(RESULTS)/5_global.odb flow/scan_stitch.tcl flow/scan_chains.tcl FORCE
	$(call content_sum,$(SCAN_VARS))

$(RESULTS)/6_stitch.odb: $(STAMPS)/scan_stitch.sum
	$(call layout_stage,scan_stitch,$(RESULTS)/5_global.odb)

$(STAMPS)/repair_design.sum: $(STAMPS)/scan_stitch.sum $(RESULTS)/6_stitch.odb flow/repair_design.tcl FORCE
	$(call content_sum,$(PLACE_VARS))

$(RESULTS)/7_repair_design.odb: $(STAMPS)/repair_design.sum
	$(call layout_stage,repair_design,$(RESULTS)/6_stitch.odb)

$(STAMPS)/detail_place.sum: $(STAMPS)/repair_design.sum $(RESULTS)/7_repair_design.odb flow/detail_place.tcl FORCE
	$(call content_sum,)

$(RESULTS)/8_detail_place.odb: $(STAMPS)/detail_place.sum
	$(call layout_stage,detail_place,$(RESULTS)/7_repair_design.odb)

$(STAMPS)/repair_timing.sum: $(STAMPS)/detail_place.sum $(RESULTS)/8_detail_place.odb flow/repair_timing.tcl flow/port_buffers.tcl FORCE
	$(call content_sum,$(PLACE_VARS) $(REPAIR_VARS))

$(RESULTS)/9_repair_timing.odb: $(STAMPS)/repair_timing.sum
	$(call layout_stage,repair_timing,$(RESULTS)/8_detail_place.odb)

# Stages behind the tree load both corners and read the constraints with the tree built.
POST_CTS = LOAD_CORNERS=1 CLOCK_TREE_BUILT=1

# clock tree
cts: $(RESULTS)/11_repair_clock.odb

$(STAMPS)/clock_tree.sum: $(STAMPS)/repair_timing.sum $(RESULTS)/9_repair_timing.odb flow/clock_tree.tcl flow/scan_chains.tcl flow/port_registers.tcl flow/corners.tcl $(LAYOUT_HOOKS) FORCE
	$(call content_sum,$(CLOCK_VARS))

$(RESULTS)/10_clock_tree.odb: $(STAMPS)/clock_tree.sum
	$(call layout_stage,clock_tree,$(RESULTS)/9_repair_timing.odb,LOAD_CORNERS=1)

$(STAMPS)/repair_clock.sum: $(STAMPS)/clock_tree.sum $(RESULTS)/10_clock_tree.odb flow/repair_clock.tcl flow/clock_lock.tcl flow/port_buffers.tcl FORCE
	$(call content_sum,$(REPAIR_VARS))

$(RESULTS)/11_repair_clock.odb: $(STAMPS)/repair_clock.sum
	$(call layout_stage,repair_clock,$(RESULTS)/10_clock_tree.odb,$(POST_CTS))

# routing
route: $(RESULTS)/13_detail_route.odb

$(STAMPS)/global_route.sum: $(STAMPS)/repair_clock.sum $(RESULTS)/11_repair_clock.odb flow/global_route.tcl flow/clock_lock.tcl flow/port_buffers.tcl $(VT_RECOVER_SCRIPT) FORCE
	$(call content_sum,$(ROUTE_VARS) $(REPAIR_VARS))

$(RESULTS)/12_global_route.odb: $(STAMPS)/global_route.sum
	$(call layout_stage,global_route,$(RESULTS)/11_repair_clock.odb,$(POST_CTS))

$(STAMPS)/detail_route.sum: $(STAMPS)/global_route.sum $(RESULTS)/12_global_route.odb flow/detail_route.tcl FORCE
	$(call content_sum,)

$(RESULTS)/13_detail_route.odb: $(STAMPS)/detail_route.sum
	$(call layout_stage,detail_route,$(RESULTS)/12_global_route.odb,$(POST_CTS))

# fillers and the final database, DEF and netlist
$(STAMPS)/finish.sum: $(STAMPS)/detail_route.sum $(RESULTS)/13_detail_route.odb flow/finish.tcl FORCE
	$(call content_sum,FILL_CELLS)

$(RESULTS)/final.odb: $(STAMPS)/finish.sum
	$(call layout_stage,finish,$(RESULTS)/13_detail_route.odb,$(POST_CTS))

$(RESULTS)/final.def $(RESULTS)/final.v: $(RESULTS)/final.odb

# GDS: the cells' and memories' layouts merged into the routed DEF
gds: $(RESULTS)/final.gds

$(RESULTS)/final.gds: $(RESULTS)/final.def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $(RESULTS)/final.def --out $@ > $(LOGS)/merge_gds.log 2>&1 \
	    || { tail -20 $(LOGS)/merge_gds.log; exit 1; }

# timing of the routed design on extracted parasitics, and the flow's targets on it
FINAL_SPEF = SPEF_SLOW=$(VIEWS)/$(TOP)_slow.spef SPEF_FAST=$(VIEWS)/$(TOP)_fast.spef

final-report: $(REPORTS)/final_tns.txt

$(REPORTS)/final_tns.txt: $(RESULTS)/final.odb flow/report_final.tcl $(VIEWS_SPEF)
	$(call layout_stage,report_final,$(RESULTS)/final.odb,$(POST_CTS) $(FINAL_SPEF))

# ROUTE_LOG and DETAIL_ROUTE_LOG name the logs of the stages that ran the last global and
# detailed routes.
ROUTE_LOG ?= global_route.log
DETAIL_ROUTE_LOG ?= detail_route.log
route-check: $(REPORTS)/final_tns.txt scripts/route_check.py
	python3 scripts/route_check.py --reports $(REPORTS) --logs $(LOGS) --global-route-log $(ROUTE_LOG) \
	    --detail-route-log $(DETAIL_ROUTE_LOG) --pending signoff/pending

# insertion delay and skew of the trees
CLOCK_SUMMARY_FLAGS ?= --ports-on-branches
clock-report: $(REPORTS)/clock_summary.txt

$(REPORTS)/clock_summary.txt: $(RESULTS)/final.odb flow/report_clock.tcl flow/port_registers.tcl scripts/clock_summary.py $(VIEWS_SPEF)
	$(call layout_stage,report_clock,$(RESULTS)/final.odb,$(POST_CTS) $(FINAL_SPEF))
	python3 scripts/clock_summary.py $(REPORTS)/clock_arrivals.txt $(CLOCK_SUMMARY_FLAGS) --out $@

# Vt mix of the final netlist, taps and fillers left out
vt-check: $(RESULTS)/final.v
	python3 scripts/netlist_stats.py $< --macros $(MACROS) --slvt-limit 32 --leave-out 'FILLER|TAPCELL|DECAP' \
	    --out $(REPORTS)/final_cells_by_unit.txt

# timing of the placed design
report: $(REPORTS)/placed_slack.txt

$(REPORTS)/placed_slack.txt: $(RESULTS)/9_repair_timing.odb flow/report_placed.tcl
	$(call layout_stage,report_placed,$(RESULTS)/9_repair_timing.odb)
	python3 scripts/path_summary.py $(REPORTS)/placed_setup_paths.txt > $(REPORTS)/placed_worst_paths.txt

# picture of the routed layout
PICTURE ?= $(BUILD)/dml_doa.png
picture: $(PICTURE)

$(PICTURE): $(RESULTS)/final.def flow/picture.tcl
	PICTURE_DEF=$(RESULTS)/final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	    openroad -no_init -exit flow/picture.tcl > $(LOGS)/picture.log 2>&1 || { tail -20 $(LOGS)/picture.log; exit 1; }

# floorplan and scan targets on the placed design, or with CHECK_DEF and CHECK_FLAGS=--routed on a routed one
CHECK_DEF ?= $(RESULTS)/9_repair_timing.def
CHECK_FLAGS ?=
check: $(CHECK_DEF)
	python3 scripts/check_floorplan.py --def $(CHECK_DEF) $(CHECK_FLAGS) --out $(REPORTS)/floorplan_check.txt

$(RESULTS)/9_repair_timing.def: $(RESULTS)/9_repair_timing.odb

# constraints against the limits, on the placed design
early: $(RESULTS)/9_repair_timing.odb
	signoff run signoff/dml_doa.toml --early $(RESULTS)/9_repair_timing.def

clean:
	rm -rf $(SYN) $(RESULTS) $(STAMPS)

# equivalence and simulation checks
include tools/equivalence.mk tools/sim.mk


# everything that CI runs: the model, then the function of release 1.3.1, the 1.6 GHz grade, the
# low-power revision and the 4-lane derivative beside release 1.3.1's flow, which stops at its
# first failure, and the result of all five. The flow takes 5 threads, the grade 3, the revision
# 3 and the derivative 4, within the machine's 15 cores; the function check's 4 jobs run in the
# first minutes, while the layouts are in synthesis. The thread count does not change a layout
# (run 29).
.PHONY: ci signoff
FUNCTION_LOG = $(BUILD)/signoff_function.log
GRADE_LOG = $(BUILD)/ci_grade.log
LP_LOG = $(BUILD)/ci_lp.log
L4_LOG = $(BUILD)/ci_4l.log
FUNCTION_JOBS = 4
CI_FLOW_THREADS = 5
CI_GRADE_THREADS = 3
CI_LP_THREADS = 3
CI_L4_THREADS = 4

ci:
	python3 model/test_model.py
	python3 model/slot_check.py
	cases=$$(mktemp -d) && python3 model/gen_cases.py --out $$cases > /dev/null && diff -r $$cases tests/cases \
	    && rm -rf $$cases && echo "gen_cases: tests/cases reproduced"
	@mkdir -p $(BUILD)
	$(MAKE) 131-source
	signoff run signoff/dml_doa_131.toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff/function \
	    -j $(FUNCTION_JOBS) > $(FUNCTION_LOG) 2>&1 & function=$$!; \
	$(MAKE) ci-grade GRADE_THREADS=$(CI_GRADE_THREADS) > $(GRADE_LOG) 2>&1 & grade=$$!; \
	$(MAKE) ci-lp LP_THREADS=$(CI_LP_THREADS) > $(LP_LOG) 2>&1 & lp=$$!; \
	$(MAKE) ci-4l L4_THREADS=$(CI_L4_THREADS) > $(L4_LOG) 2>&1 & l4=$$!; \
	trap 'kill $$function $$grade $$lp $$l4 2> /dev/null' EXIT; \
	$(MAKE) ci-131 R131_THREADS=$(CI_FLOW_THREADS); flow=$$?; \
	wait $$function; function_status=$$?; wait $$grade; grade_status=$$?; wait $$lp; lp_status=$$?; \
	wait $$l4; l4_status=$$?; trap - EXIT; \
	echo "function check of release 1.3.1 (beside the flow):"; cat $(FUNCTION_LOG); \
	echo "the 1.6 GHz grade (beside the flow):"; cat $(GRADE_LOG); \
	echo "the low-power revision (beside the flow):"; cat $(LP_LOG); \
	echo "the 4-lane derivative (beside the flow):"; cat $(L4_LOG); \
	[ $$flow -eq 0 ] || { echo "ci: release 1.3.1's flow or one of its checks failed"; exit 1; }; \
	[ $$function_status -eq 0 ] || { echo "ci: the function check failed"; exit 1; }; \
	[ $$grade_status -eq 0 ] || { echo "ci: the grade's flow or one of its checks failed"; exit 1; }; \
	[ $$lp_status -eq 0 ] || { echo "ci: the low-power revision's flow or one of its checks failed"; exit 1; }; \
	[ $$l4_status -eq 0 ] || { echo "ci: the 4-lane derivative's flow or one of its checks failed"; exit 1; }

# Sign-off of every release: each one built and signed off with its own checks, then the final
# DEFs compared with the signed-off ones. Each check runs even when one before it failed, and
# the target fails at the end. Releases 1.4.1 and 2.0.1 hold release 1.3.1's abstract, so
# their runs build its layout first.
# SIGNOFF_FLAGS=--record has the runs write their figures to runs/signoff.csv after a change that moves them.
SIGNOFF_FLAGS ?=
RELEASES = 1.3.1 1.4.1 2.0.1 3.0.1
.PHONY: $(RELEASES:%=signoff-%) def-checks

# $(call signoff_run,CONFIG): the whole run, whose log must end in SIGNOFF PASS
define signoff_run
	signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$(1) > $(BUILD)/signoff_$(1).log 2>&1 \
	    || failed="$$failed signoff-$(1)"; \
	tail -60 $(BUILD)/signoff_$(1).log; \
	grep -q 'SIGNOFF PASS' $(BUILD)/signoff_$(1).log || failed="$$failed pass-$(1)"
endef

signoff:
	failed=""; \
	for release in $(RELEASES); do \
	    $(MAKE) signoff-$$release || failed="$$failed signoff-$$release"; \
	done; \
	$(MAKE) def-checks || failed="$$failed def-checks"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi

def-checks:
	failed=""; \
	for check in 131-def-check lp-def-check grade-def-check 4l-def-check; do \
	    $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "def-checks: failed:$$failed"; exit 1; fi

# release 1.3.1, release 1.3 with the register-read mend
signoff-1.3.1:
	$(MAKE) 131 131-views
	failed=""; \
	$(call signoff_run,dml_doa_131); \
	$(MAKE) 131-power-report || failed="$$failed 131-power-report"; \
	$(MAKE) 131-checks || failed="$$failed 131-checks"; \
	$(MAKE) 131-placed-check || failed="$$failed 131-placed-check"; \
	$(MAKE) 131-pins-check || failed="$$failed 131-pins-check"; \
	$(MAKE) 131-equiv || failed="$$failed 131-equiv"; \
	$(MAKE) 131-bench-release || failed="$$failed 131-bench-release"; \
	if [ -n "$$failed" ]; then echo "make signoff-1.3.1: failed:$$failed"; exit 1; fi

# release 3.0.1, the 4-lane derivative
signoff-3.0.1:
	$(MAKE) 4l 4l-views
	failed=""; \
	$(call signoff_run,dml_doa_4l); \
	$(MAKE) 4l-power-report || failed="$$failed 4l-power-report"; \
	$(MAKE) 4l-checks || failed="$$failed 4l-checks"; \
	$(MAKE) 4l-placed-check || failed="$$failed 4l-placed-check"; \
	$(MAKE) 4l-pins-check || failed="$$failed 4l-pins-check"; \
	$(MAKE) 4l-equiv || failed="$$failed 4l-equiv"; \
	$(MAKE) 4l-macro-gate-check || failed="$$failed 4l-macro-gate-check"; \
	if [ -n "$$failed" ]; then echo "make signoff-3.0.1: failed:$$failed"; exit 1; fi

# release 1.4.1, the low-power revision
signoff-1.4.1:
	$(MAKE) 131 lp lp-views
	failed=""; \
	$(call signoff_run,dml_doa_lp); \
	$(MAKE) lp-power-report || failed="$$failed lp-power-report"; \
	$(MAKE) lp-checks || failed="$$failed lp-checks"; \
	$(MAKE) lp-placed-check || failed="$$failed lp-placed-check"; \
	$(MAKE) lp-pins-check || failed="$$failed lp-pins-check"; \
	$(MAKE) lp-equiv || failed="$$failed lp-equiv"; \
	$(MAKE) macro-gate-check macro-gate-mutant || failed="$$failed macro-gate-check"; \
	if [ -n "$$failed" ]; then echo "make signoff-1.4.1: failed:$$failed"; exit 1; fi

# release 2.0.1, the 1.6 GHz grade
signoff-2.0.1:
	$(MAKE) 131 grade grade-views
	failed=""; \
	$(call signoff_run,dml_doa_1g6); \
	$(MAKE) grade-checks || failed="$$failed grade-checks"; \
	$(MAKE) grade-placed-check || failed="$$failed grade-placed-check"; \
	$(MAKE) grade-pins-check || failed="$$failed grade-pins-check"; \
	$(MAKE) grade-equiv || failed="$$failed grade-equiv"; \
	if [ -n "$$failed" ]; then echo "make signoff-2.0.1: failed:$$failed"; exit 1; fi

# Workload power by class, unit and memory from a sign-off run's per-instance power and
# activities (POWER_RUN names the run's folder under build/signoff, POWER_NETLIST the netlist
# that it judged)
.PHONY: power-report
POWER_RUN ?= dml_doa_131
POWER_NETLIST ?= $(R131_ECO_RESULTS)/final.v
POWER_TITLE ?= Power of release 1.3.1 on the bench workload
power-report: scripts/power_report.py
	python3 scripts/power_report.py --instances $(BUILD)/signoff/$(POWER_RUN)/power/instances.tsv \
	    --activity $(BUILD)/signoff/$(POWER_RUN)/activity/activity.tcl --netlist $(POWER_NETLIST) \
	    --report $(BUILD)/signoff/$(POWER_RUN)/report.json --title "$(POWER_TITLE)" \
	    --out $(BUILD)/signoff/$(POWER_RUN)_power.rst

# Load of one clock leaf net (LEAF_NET) at SS and FF, for a fix that adds a sink to it
.PHONY: leaf-report
leaf-report: $(RESULTS)/final.odb flow/report_leaf.tcl $(VIEWS_SPEF)
	@test -n "$(LEAF_NET)" || { echo "leaf-report: LEAF_NET is not set"; exit 1; }
	$(call layout_stage,report_leaf,$(RESULTS)/final.odb,$(POST_CTS) $(FINAL_SPEF) LEAF_NET=$(LEAF_NET))
	grep -v '^\[INFO' $(LOGS)/report_leaf.log > $(REPORTS)/leaf_$(LEAF_NET).txt
	grep 'report_leaf\|capacitance\|loads' $(REPORTS)/leaf_$(LEAF_NET).txt

# Hold buffers of the routed layout by the path that each repairs, and where they were added
HOLD_DIR ?= $(REPORTS)/hold
HOLD_PREFIX ?= hold
# the database after the tree's repair, whose hold buffers the report tells from later ones
HOLD_TREE_DB ?= $(RESULTS)/11_repair_clock.odb
.PHONY: hold-report
hold-report: $(RESULTS)/final.odb $(HOLD_TREE_DB) flow/report_hold.tcl flow/load_corner.tcl \
             scripts/hold_classes.py $(VIEWS_SPEF)
	@mkdir -p $(HOLD_DIR)
	HOLD_DIR=$(HOLD_DIR) HOLD_PREFIX=$(HOLD_PREFIX) HOLD_NAMES=$(HOLD_DIR)/after_tree.txt \
	    INPUT_DB=$(HOLD_TREE_DB) $(LAYOUT) flow/report_hold.tcl > $(HOLD_DIR)/names.log 2>&1 \
	    || { tail -20 $(HOLD_DIR)/names.log; exit 1; }
	HOLD_DIR=$(HOLD_DIR) HOLD_PREFIX=$(HOLD_PREFIX) INPUT_DB=$(RESULTS)/final.odb CORNER=fast \
	    PARASITICS=$(VIEWS)/$(TOP)_fast.spef CLOCK_TREE_BUILT=1 CONSTRAINTS=$(SDC_FILE) \
	    $(LAYOUT) flow/report_hold.tcl > $(HOLD_DIR)/report_hold.log 2>&1 \
	    || { tail -20 $(HOLD_DIR)/report_hold.log; exit 1; }
	python3 scripts/hold_classes.py --dir $(HOLD_DIR) --out $(HOLD_DIR)/hold_classes.rst

# Global-route usage of each pair tile, layer by layer
.PHONY: route-usage
route-usage: $(RESULTS)/final.def $(RESULTS)/12_global_route.odb scripts/route_usage.py scripts/check_floorplan.py
	python3 scripts/route_usage.py --def $(RESULTS)/final.def --segments $(RESULTS)/12_global_route.segments \
	    --adjust $(ROUTE_ADJUST_M2) $(ROUTE_ADJUST_M3) $(ROUTE_ADJUST_UPPER) --out $(REPORTS)/route_usage.rst

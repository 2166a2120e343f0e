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
ECO2_RTL_FILES := $(patsubst rtl/%,$(ECO2)/source/rtl/%,$(filter rtl/%,$(RTL_FILES)))

$(ECO2_RTL_FILES): $(ECO2)/source/design.json

eco2-synth: $(ECO2_SYN)/dml_doa.v

$(ECO2)/stamps/synth.sum: $(ECO2_RTL_FILES) tools/synth.tcl $(SDC_FILES) FORCE
	$(call content_sum,)

$(ECO2_SYN)/dml_doa.v: $(ECO2)/stamps/synth.sum
	@mkdir -p $(@D)
	RTL_FILES="$(ECO2_RTL_FILES)" SYNTH_SDC=constraints/flow.sdc SYNTH_REPORTS=$(@D) SYNTH_NETLIST=$@ \
	    $(SYNTHESIS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# The changed cones, cut at nets that the release 1.2 layout already has, mapped onto the
# spare types alone, and given the nearest free spares
ECO2_RESULTS := $(ECO2)/pnr
ECO2_REPORTS := $(ECO2_RESULTS)/reports
ECO2_LOGS := $(ECO2_RESULTS)/logs
ECO2_LIBERTY = $(EQUIV_VIEWS:%=$(NLDM)/asap7sc7p5t_%)
ECO2_CHANGED := u_csr.run_q$$_DFFE_PP_ u_csr.rdata_q[4]$$_DFF_P_
ECO2_ADDED := u_csr.grid_fault_q$$_DFFE_PP_
# The read data's next state keeps its old cone, whose paths are late and long, and takes
# GRID_FAULT in one gate at its end.
ECO2_DELTA := u_csr.rdata_q[4]$$_DFF_P_

.PHONY: eco2-map eco2-fix eco2-route eco2

$(ECO2)/cones.v: $(ECO2_SYN)/dml_doa.v $(SPARE_RESULTS)/final.v $(SPARE_RESULTS)/final.def scripts/spare_cones.py
	python3 scripts/spare_cones.py cut --patched $(ECO2_SYN)/dml_doa.v --layout $(SPARE_RESULTS)/final.v \
	    --def $(SPARE_RESULTS)/final.def $(ECO2_LIBERTY:%=--liberty %) $(foreach reg,$(ECO2_CHANGED),--register '$(reg)') \
	    $(foreach reg,$(ECO2_ADDED),--new-register '$(reg)') \
	    $(foreach reg,$(ECO2_DELTA),--delta '$(reg)') --spare-prefix $(SPARE_PREFIX) --top-layer $(FIX_MAX_LAYER) --out $@ \
	    > $(ECO2)/cones.log || { cat $(ECO2)/cones.log; exit 1; }
	cat $(ECO2)/cones.log

# the arrival at each cut and the time required at each register, for timing-driven mapping
$(ECO2)/times.txt: $(ECO2)/cones.v $(SPARE_RESULTS)/final.odb flow/spare_arrivals.tcl
	$(POST_CTS) INPUT_DB=$(SPARE_RESULTS)/final.odb FIX_CUT=$< FIX_TIMES=$@ $(LAYOUT) flow/spare_arrivals.tcl \
	    > $(ECO2)/times.log 2>&1 || { tail -20 $(ECO2)/times.log; exit 1; }

$(ECO2)/cones.sdc: $(ECO2)/cones.v $(ECO2)/times.txt scripts/spare_cones.py
	python3 scripts/spare_cones.py constraints --cut $< --times $(ECO2)/times.txt --out $@

$(ECO2)/mapped.v: $(ECO2)/cones.v $(ECO2)/cones.sdc tools/spare_map.tcl
	SPARE_CONES=$< SPARE_SDC=$(ECO2)/cones.sdc SPARE_TYPES="$(FIX_TYPES)" SPARE_MAPPED=$@ $(SPARE_MAPPING) > $(ECO2)/mapped.log 2>&1 \
	    || { tail -20 $(ECO2)/mapped.log; exit 1; }

$(ECO2)/edits.tcl: $(ECO2)/mapped.v $(ECO2)/cones.v $(SPARE_PLAN) scripts/spare_cones.py
	python3 scripts/spare_cones.py assign --cut $(ECO2)/cones.v --mapped $(ECO2)/mapped.v --layout $(SPARE_RESULTS)/final.v \
	    --def $(SPARE_RESULTS)/final.def --plan $(SPARE_PLAN) --flop $(FIX_FLOP) --buffer $(FIX_BUFFER) --max-wire $(FIX_MAX_WIRE) --clock-like '$(FIX_CLOCK_LIKE)' \
	    --prefix $(FIX_PREFIX) --out $@ --report $(ECO2)/spares_used.txt --renames $(ECO2)/renames.txt > $(ECO2)/edits.log || { cat $(ECO2)/edits.log; exit 1; }
	cat $(ECO2)/edits.log

eco2-map: $(ECO2)/edits.tcl

define eco2_stage
	@mkdir -p $(ECO2_LOGS) $(ECO2_REPORTS)
	$(POST_CTS) INPUT_DB=$(2) FIX_RESULTS=$(ECO2_RESULTS) FIX_REPORTS=$(ECO2_REPORTS) $(3) \
	    $(LAYOUT) flow/$(1).tcl > $(ECO2_LOGS)/$(1).log 2>&1 || { tail -20 $(ECO2_LOGS)/$(1).log; exit 1; }
endef

# the spares wired in, and the nets that changed pins routed globally
$(ECO2_RESULTS)/1_spare_fix.odb: $(SPARE_RESULTS)/final.odb $(ECO2)/edits.tcl flow/spare_fix.tcl flow/load.tcl
	$(call eco2_stage,spare_fix,$(SPARE_RESULTS)/final.odb,FIX_EDITS=$(ECO2)/edits.tcl)
eco2-fix: $(ECO2_RESULTS)/1_spare_fix.odb

# Detailed route of the fix's nets on the layers of their global route, M2 to M4. The top
# layer stays the release's, since a lower one would reroute every net with wire above it.
ECO2_PATHS = RESULTS=$(ECO2_RESULTS) REPORTS=$(ECO2_REPORTS)

$(ECO2_RESULTS)/13_detail_route.odb: $(ECO2_RESULTS)/1_spare_fix.odb flow/spare_fix_route.tcl
	$(call eco2_stage,spare_fix_route,$<,$(ECO2_PATHS))

$(ECO2_RESULTS)/final.odb: $(ECO2_RESULTS)/13_detail_route.odb flow/finish.tcl
	$(call eco2_stage,finish,$<,$(ECO2_PATHS) FILL_CELLS="$(FILL_CELLS)")

$(ECO2_RESULTS)/final.def $(ECO2_RESULTS)/final.v: $(ECO2_RESULTS)/final.odb

$(ECO2_RESULTS)/final.gds: $(ECO2_RESULTS)/final.odb $(ECO2_RESULTS)/final.def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $(ECO2_RESULTS)/final.def --out $@ > $(ECO2_LOGS)/merge_gds.log 2>&1 \
	    || { tail -20 $(ECO2_LOGS)/merge_gds.log; exit 1; }

eco2-route: $(ECO2_RESULTS)/13_detail_route.odb
eco2: $(ECO2_RESULTS)/final.gds

# The release's views and checks on the ECO 2 layout. Its results are never remade from the
# release's stages (-o). The flop that ECO 2 takes stays a spare by name, off the chains, so
# the scan checks leave it out with the other spares and count it.
ECO2_VIEWS := $(ECO2)/views
ECO2_MAKE = $(MAKE) --no-print-directory RESULTS=$(ECO2_RESULTS) REPORTS=$(ECO2_REPORTS) VIEWS=$(ECO2_VIEWS) SYN=$(ECO2_SYN) \
    SCAN=$(ECO2)/scan XCHECK=$(ECO2)/xcheck RTL_FILES="$(ECO2_RTL_FILES)" HOLD_TREE_DB=$(RESULTS)/11_repair_clock.odb \
    CHECK_DEF=$(ECO2_RESULTS)/final.def CHECK_FLAGS="--routed --spares $(SPARE_PREFIX)" ROUTE_LOG=spare_fix.log DETAIL_ROUTE_LOG=spare_fix_route.log \
    SCAN_TRACE_FLAGS="--spares $(SPARE_PREFIX)" PICTURE=$(ECO2)/dml_doa.png \
    $(foreach file,final.odb final.def final.v final.gds 13_detail_route.odb,-o $(ECO2_RESULTS)/$(file)) -o $(ECO2_SYN)/dml_doa.v

ECO2_CHECKS = scan-sim xcheck check vt-check clock-report route-check hold-report

# The hand-off views of release 1.3 come from the ECO 2 layout.
.PHONY: views eco2-views eco2-checks eco2-route-check eco2-picture eco2-spare-check eco2-equiv
views: eco2-views
eco2-views: $(ECO2_RESULTS)/final.gds
	$(ECO2_MAKE) layout-views

eco2-picture: $(ECO2_RESULTS)/final.def
	$(ECO2_MAKE) picture

# the used spares wired in, every other spare still tied and unloaded
eco2-spare-check: $(ECO2_RESULTS)/final.def $(SPARE_PLAN) $(ECO2)/edits.tcl scripts/check_spares.py
	python3 scripts/check_spares.py --plan $(SPARE_PLAN) --def $(ECO2_RESULTS)/final.def --used $(ECO2)/spares_used.txt \
	    --out $(ECO2_REPORTS)/spare_check.txt

eco2-route-check: $(ECO2_RESULTS)/final.odb
	$(ECO2_MAKE) route-check

# every check runs, and the target fails at the end if one did
eco2-checks: $(ECO2_RESULTS)/final.gds
	failed=""; \
	for check in $(ECO2_CHECKS); do \
	    $(ECO2_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	$(MAKE) eco2-spare-check || failed="$$failed eco2-spare-check"; \
	if [ -n "$$failed" ]; then echo "eco2-checks: failed: $$failed"; exit 1; fi

# Equivalence of the ECO 2 layout's final netlist with the patched RTL. The spare flop that
# holds GRID_FAULT takes the register's name in the checker's copy, which pairs it.
eco2-equiv: $(ECO2_RESULTS)/final.v $(ECO2)/edits.tcl
	$(ECO2_MAKE) EQUIV=$(ECO2)/equiv EQUIV_RENAMES=$(ECO2)/renames.txt equiv

# the clock leaf that the GRID_FAULT flop joins, before and after the fix
ECO2_LEAF = $(shell awk '$$1 == "flop" {print $$7}' $(ECO2)/spares_used.txt)
.PHONY: eco2-leaf-report
eco2-leaf-report: $(ECO2)/edits.tcl $(ECO2_RESULTS)/final.odb
	$(SPARE_MAKE) LEAF_NET=$(ECO2_LEAF) leaf-report
	$(ECO2_MAKE) LEAF_NET=$(ECO2_LEAF) leaf-report

# Release 1.2: spare cells added to the routed database of release 1.1, so that later fixes
# can change metal alone. Releases 1.0 and 1.1 are rebuilt as they were; this stage reads
# the ECO 1 database and writes its own folder.

SPARE := $(BUILD)/spare
SPARE_RESULTS := $(SPARE)/pnr
SPARE_REPORTS := $(SPARE_RESULTS)/reports
SPARE_LOGS := $(SPARE_RESULTS)/logs
SPARE_PLAN := $(SPARE)/plan.txt
# the routed layout that takes the spares: release 1.1's, unless a speed grade names its own
SPARE_BASE ?= $(ECO_RESULTS)

.PHONY: spare-plan spare-place spare-route spare

# The plan reruns when its settings or the start layout change.
$(SPARE)/stamps/plan.sum: $(SPARE_BASE)/final.def scripts/spare_plan.py FORCE
	$(call content_sum,$(SPARE_VARS))

spare-plan: $(SPARE_PLAN)

$(SPARE_PLAN): $(SPARE)/stamps/plan.sum
	python3 scripts/spare_plan.py --def $(SPARE_BASE)/final.def --prefix $(SPARE_PREFIX) --tie $(SPARE_TIE) \
	    --general $(SPARE_GENERAL) --control $(SPARE_CONTROL) --control-units $(SPARE_CONTROL_UNITS) \
	    --control-cells $(SPARE_CONTROL_CELLS) --reach $(SPARE_REACH) --control-reach $(SPARE_CONTROL_REACH) \
	    --margin $(SPARE_MARGIN) --pitch $(SPARE_PITCH) --pin-channel $(SPARE_PIN_CHANNEL) --free $(SPARE_FREE) --out $@ \
	    > $(SPARE)/plan.log || { cat $(SPARE)/plan.log; exit 1; }
	cat $(SPARE)/plan.log

define spare_stage
	@mkdir -p $(SPARE_LOGS) $(SPARE_REPORTS)
	$(POST_CTS) INPUT_DB=$(2) SPARE_RESULTS=$(SPARE_RESULTS) SPARE_REPORTS=$(SPARE_REPORTS) $(3) \
	    $(LAYOUT) flow/$(1).tcl > $(SPARE_LOGS)/$(1).log 2>&1 || { tail -20 $(SPARE_LOGS)/$(1).log; exit 1; }
endef

# the clusters in free sites, tied off, with their tie nets globally routed
$(SPARE_RESULTS)/1_spares.odb: $(SPARE_BASE)/final.odb $(SPARE_PLAN) flow/spares.tcl flow/load.tcl
	$(call spare_stage,spares,$(SPARE_BASE)/final.odb,SPARE_PLAN=$(SPARE_PLAN))
spare-place: $(SPARE_RESULTS)/1_spares.odb

# detailed route of the tie nets, then fillers and the final database, with the release's own
# stage scripts
SPARE_PATHS = RESULTS=$(SPARE_RESULTS) REPORTS=$(SPARE_REPORTS)

$(SPARE_RESULTS)/13_detail_route.odb: $(SPARE_RESULTS)/1_spares.odb flow/detail_route.tcl
	$(call spare_stage,detail_route,$<,$(SPARE_PATHS))

$(SPARE_RESULTS)/final.odb: $(SPARE_RESULTS)/13_detail_route.odb flow/finish.tcl
	$(call spare_stage,finish,$<,$(SPARE_PATHS) FILL_CELLS="$(FILL_CELLS)")

$(SPARE_RESULTS)/final.def $(SPARE_RESULTS)/final.v: $(SPARE_RESULTS)/final.odb

$(SPARE_RESULTS)/final.gds: $(SPARE_RESULTS)/final.odb $(SPARE_RESULTS)/final.def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $(SPARE_RESULTS)/final.def --out $@ > $(SPARE_LOGS)/merge_gds.log 2>&1 \
	    || { tail -20 $(SPARE_LOGS)/merge_gds.log; exit 1; }

spare-route: $(SPARE_RESULTS)/13_detail_route.odb
spare: $(SPARE_RESULTS)/final.gds

# The release's views and checks on the spare layout. Its results are never remade from the
# release's stages (-o). The spare flops stay out of the scan chains, so the scan checks leave
# out cells of the spare prefix and say how many.
SPARE_VIEWS := $(SPARE)/views
SPARE_MAKE = $(MAKE) --no-print-directory RESULTS=$(SPARE_RESULTS) REPORTS=$(SPARE_REPORTS) VIEWS=$(SPARE_VIEWS) SYN=$(ECO_SYN) \
    SCAN=$(SPARE)/scan XCHECK=$(SPARE)/xcheck RTL_FILES="$(ECO_RTL_FILES)" HOLD_TREE_DB=$(RESULTS)/11_repair_clock.odb \
    CHECK_DEF=$(SPARE_RESULTS)/final.def CHECK_FLAGS="--routed --spares $(SPARE_PREFIX)" ROUTE_LOG=spares.log \
    SCAN_TRACE_FLAGS="--spares $(SPARE_PREFIX)" PICTURE=$(SPARE)/dml_doa.png \
    $(foreach file,final.odb final.def final.v final.gds 13_detail_route.odb,-o $(SPARE_RESULTS)/$(file)) -o $(ECO_SYN)/dml_doa.v

SPARE_CHECKS = scan-sim xcheck check vt-check clock-report route-check hold-report spare-check

# The hand-off views of release 1.2 come from the spare layout.
.PHONY: spare-views spare-checks spare-route-check spare-picture spare-check

spare-views: $(SPARE_RESULTS)/final.gds
	$(SPARE_MAKE) layout-views

# the layout, and the clusters drawn over it
spare-picture: $(SPARE)/spares.png
	$(SPARE_MAKE) picture

$(SPARE)/spares.png: $(SPARE_RESULTS)/final.def flow/spare_picture.tcl
	PICTURE_DEF=$(SPARE_RESULTS)/final.def PICTURE=$@ QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/spare_picture.tcl \
	    > $(SPARE_LOGS)/spare_picture.log 2>&1 || { tail -20 $(SPARE_LOGS)/spare_picture.log; exit 1; }

# spares tied off and unloaded, every planned cluster complete and in place, and the distance
# targets met
spare-check: $(SPARE_RESULTS)/final.def $(SPARE_PLAN) scripts/check_spares.py
	python3 scripts/check_spares.py --plan $(SPARE_PLAN) --def $(SPARE_RESULTS)/final.def --out $(SPARE_REPORTS)/spare_check.txt

spare-route-check: $(SPARE_RESULTS)/final.odb
	$(SPARE_MAKE) route-check

# every check runs, and the target fails at the end if one did
spare-checks: $(SPARE_RESULTS)/final.gds
	failed=""; \
	for check in $(SPARE_CHECKS); do \
	    $(SPARE_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "spare-checks: failed: $$failed"; exit 1; fi

# equivalence of the spare layout's final netlist with release 1.1's RTL
.PHONY: spare-equiv
spare-equiv: $(SPARE_RESULTS)/final.v
	$(SPARE_MAKE) EQUIV=$(SPARE)/equiv equiv

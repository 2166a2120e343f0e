# ECO 1 on release 1.0: the 16-bit error counters saturate. The release's RTL, bench and
# layout stages stay as they are; the change is a patch on a copy of the sources and a
# script on the routed release database.

ECO := $(BUILD)/eco
ECO_RTL_PATCH := eco/rtl.patch
ECO_TESTS_PATCH := eco/tests.patch
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: eco-source eco-synth eco-place eco-route eco

# A patched copy of the RTL, the bench and the design description, which then names the
# copy's files: $(call patched_copy,PATCHES[,FLAGS of eco_design.py])
define patched_copy
	rm -rf $(@D)
	@mkdir -p $(@D)
	cp -r rtl tb design.json $(@D)/
	for patch in $(1); do patch -p1 -s -d $(@D) < $$patch || exit 1; done
	python3 scripts/eco_design.py $@ --copy $(@D) $(2)
endef

eco-source: $(ECO)/source/design.json

$(ECO)/source/design.json: design.json $(RTL_FILES) $(BENCH_FILES) $(ECO_RTL_PATCH) $(ECO_TESTS_PATCH) scripts/eco_design.py
	$(call patched_copy,$(ECO_RTL_PATCH) $(ECO_TESTS_PATCH))

# The new bench on the release 1.0 RTL, where the saturation runs must fail
$(ECO)/release_source/design.json: design.json $(RTL_FILES) $(BENCH_FILES) $(ECO_TESTS_PATCH) scripts/eco_design.py
	$(call patched_copy,$(ECO_TESTS_PATCH))

# Synthesis of the patched RTL, with the release's script and constraints. It reruns when
# the patched files' content changes, so a change of the test patch alone leaves it.
ECO_SYN := $(ECO)/syn
ECO_RTL_FILES := $(patsubst rtl/%,$(ECO)/source/rtl/%,$(filter rtl/%,$(RTL_FILES)))

$(ECO_RTL_FILES): $(ECO)/source/design.json

eco-synth: $(ECO_SYN)/dml_doa.v

$(ECO)/stamps/synth.sum: $(ECO_RTL_FILES) tools/synth.tcl $(SDC_FILES) FORCE
	$(call content_sum,)

$(ECO_SYN)/dml_doa.v: $(ECO)/stamps/synth.sum
	@mkdir -p $(@D)
	RTL_FILES="$(ECO_RTL_FILES)" SYNTH_SDC=constraints/flow.sdc SYNTH_REPORTS=$(@D) SYNTH_NETLIST=$@ \
	    $(SYNTHESIS) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# the gates of the change, from the two netlists and the routed release
ECO_RESULTS := $(ECO)/pnr
ECO_REPORTS := $(ECO_RESULTS)/reports
ECO_LOGS := $(ECO_RESULTS)/logs
ECO_PREFIX := eco1_
ECO_ENABLES := u_csr.gen_counter[0].u_gate.u_cell u_csr.gen_counter[1].u_gate.u_cell \
               u_csr.gen_counter[2].u_gate.u_cell u_reg_port.u_refused_gate.u_cell

$(ECO)/edits.tcl: $(SYN)/dml_doa.v $(ECO_SYN)/dml_doa.v $(RESULTS)/final.v scripts/eco_cones.py
	python3 scripts/eco_cones.py --release $(SYN)/dml_doa.v --patched $(ECO_SYN)/dml_doa.v --layout $(RESULTS)/final.v \
	    $(foreach gate,$(ECO_ENABLES),--enable '$(gate)') --prefix $(ECO_PREFIX) --out $@ > $(ECO)/edits.log || { cat $(ECO)/edits.log; exit 1; }
	cat $(ECO)/edits.log

define eco_stage
	@mkdir -p $(ECO_LOGS) $(ECO_REPORTS)
	$(POST_CTS) INPUT_DB=$(2) ECO_PREFIX=$(ECO_PREFIX) ECO_RESULTS=$(ECO_RESULTS) ECO_REPORTS=$(ECO_REPORTS) $(3) \
	    $(LAYOUT) flow/$(1).tcl > $(ECO_LOGS)/$(1).log 2>&1 || { tail -20 $(ECO_LOGS)/$(1).log; exit 1; }
endef

# placement, global route and repair of the new cells
$(ECO_RESULTS)/1_eco_place.odb: $(RESULTS)/final.odb $(ECO)/edits.tcl flow/eco_place.tcl flow/load.tcl
	$(call eco_stage,eco_place,$(RESULTS)/final.odb,ECO_EDITS=$(ECO)/edits.tcl)
eco-place: $(ECO_RESULTS)/1_eco_place.odb

# detailed route of the nets that lost their wires, then fillers and the final database,
# with the release's own stage scripts
ECO_PATHS = RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS)

$(ECO_RESULTS)/13_detail_route.odb: $(ECO_RESULTS)/1_eco_place.odb flow/detail_route.tcl
	$(call eco_stage,detail_route,$<,$(ECO_PATHS))

$(ECO_RESULTS)/final.odb: $(ECO_RESULTS)/13_detail_route.odb flow/finish.tcl
	$(call eco_stage,finish,$<,$(ECO_PATHS) FILL_CELLS="$(FILL_CELLS)")

$(ECO_RESULTS)/final.def $(ECO_RESULTS)/final.v: $(ECO_RESULTS)/final.odb

$(ECO_RESULTS)/final.gds: $(ECO_RESULTS)/final.def scripts/merge_gds.py
	python3 scripts/merge_gds.py --def $< --out $@ > $(ECO_LOGS)/merge_gds.log 2>&1 \
	    || { tail -20 $(ECO_LOGS)/merge_gds.log; exit 1; }

eco-route: $(ECO_RESULTS)/13_detail_route.odb
eco: $(ECO_RESULTS)/final.gds

# The release's views and checks on the ECO layout. The ECO's own results are never
# remade from the release's stages (-o).
ECO_VIEWS := $(ECO)/views
ECO_MAKE = $(MAKE) --no-print-directory RESULTS=$(ECO_RESULTS) REPORTS=$(ECO_REPORTS) VIEWS=$(ECO_VIEWS) SYN=$(ECO_SYN) \
    SCAN=$(ECO)/scan XCHECK=$(ECO)/xcheck RTL_FILES="$(ECO_RTL_FILES)" HOLD_TREE_DB=$(RESULTS)/11_repair_clock.odb \
    CHECK_DEF=$(ECO_RESULTS)/final.def CHECK_FLAGS=--routed ROUTE_LOG=eco_place.log \
    $(foreach file,final.odb final.def final.v final.gds 13_detail_route.odb,-o $(ECO_RESULTS)/$(file)) -o $(ECO_SYN)/dml_doa.v

ECO_CHECKS = scan-sim xcheck check vt-check clock-report route-check hold-report

# The views of release 1.1 come from the ECO layout.
.PHONY: eco-views eco-checks eco-route-check eco-picture
eco-views: $(ECO_RESULTS)/final.gds
	$(ECO_MAKE) layout-views

eco-picture: $(ECO_RESULTS)/final.def
	$(ECO_MAKE) PICTURE=$(ECO)/dml_doa.png picture

eco-route-check: $(ECO_RESULTS)/final.odb
	$(ECO_MAKE) route-check

# every check runs, and the target fails at the end if one did
eco-checks: $(ECO_RESULTS)/final.gds
	failed=""; \
	for check in $(ECO_CHECKS); do \
	    $(ECO_MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "eco-checks: failed: $$failed"; exit 1; fi

# equivalence of the ECO's final netlist with the patched RTL
.PHONY: eco-equiv
eco-equiv: $(ECO_RESULTS)/final.v
	$(ECO_MAKE) EQUIV=$(ECO)/equiv equiv

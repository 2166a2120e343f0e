# ECO 1 on release 1.0: the 16-bit error counters saturate. The release's RTL, bench and
# layout stages stay as they are; the change is a patch on a copy of the sources and a
# script on the routed release database.

ECO := $(BUILD)/eco
ECO_RTL_PATCH := eco/rtl.patch
ECO_TESTS_PATCH := eco/tests.patch
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: eco-source eco-tests-on-release

# A patched copy of the RTL, the bench and the design description, which then names the
# copy's files: $(call patched_copy,PATCHES)
define patched_copy
	rm -rf $(@D)
	@mkdir -p $(@D)
	cp -r rtl tb design.json $(@D)/
	for patch in $(1); do patch -p1 -s -d $(@D) < $$patch || exit 1; done
	python3 scripts/eco_design.py $@ --copy $(@D)
endef

eco-source: $(ECO)/source/design.json

$(ECO)/source/design.json: design.json $(RTL_FILES) $(BENCH_FILES) $(ECO_RTL_PATCH) $(ECO_TESTS_PATCH) scripts/eco_design.py
	$(call patched_copy,$(ECO_RTL_PATCH) $(ECO_TESTS_PATCH))

# The new bench on the release 1.0 RTL, where the saturation runs must fail
$(ECO)/release_source/design.json: design.json $(RTL_FILES) $(BENCH_FILES) $(ECO_TESTS_PATCH) scripts/eco_design.py
	$(call patched_copy,$(ECO_TESTS_PATCH))

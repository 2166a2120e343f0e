# ECO 1 on release 1.0: the 16-bit error counters saturate. The release's RTL, bench and
# layout stages stay as they are; the change is a patch on a copy of the sources and a
# script on the routed release database.

ECO := $(BUILD)/eco
ECO_SOURCE := $(ECO)/source
ECO_PATCHES := eco/rtl.patch eco/tests.patch
ECO_DESIGN := $(ECO_SOURCE)/design.json
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: eco-source

# patched copy of the RTL, the bench and the design description
eco-source: $(ECO_DESIGN)

$(ECO_DESIGN): design.json $(RTL_FILES) $(BENCH_FILES) $(ECO_PATCHES) scripts/eco_design.py
	rm -rf $(ECO_SOURCE)
	@mkdir -p $(ECO_SOURCE)
	cp -r rtl tb design.json $(ECO_SOURCE)/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_SOURCE) < $$patch || exit 1; done
	python3 scripts/eco_design.py $@ --copy $(ECO_SOURCE)

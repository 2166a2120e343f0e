# Equivalence of the last netlist of the flow with the RTL, for the Makefile at the root

EQUIV := $(BUILD)/equiv
EQUIV_BUDGET ?= 1800
NLDM = $(PLATFORM_DIR)/lib/NLDM
EQUIV_VIEWS := SEQ_LVT_SS_nldm_220123.lib INVBUF_LVT_SS_nldm_220122.lib.gz AO_LVT_SS_nldm_211120.lib.gz \
    OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz \
    AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz
EQUIV_LIBERTY = $(EQUIV_VIEWS:%=$(NLDM)/asap7sc7p5t_%) $(MACROS:%=$(NLDM)/%.lib)

.PHONY: equiv

# placed netlist
$(RESULTS)/9_repair_timing.v: $(RESULTS)/9_repair_timing.odb flow/netlist.tcl
	$(call layout_stage,netlist,$(RESULTS)/9_repair_timing.odb)

# The final netlist by default; EQUIV_NETLIST=$(RESULTS)/9_repair_timing.v takes the placed one.
EQUIV_NETLIST ?= $(RESULTS)/final.v

# The checker reads its inputs from a folder below the one it runs in.
# EQUIV_RENAMES names a file of instances to rename in the copy, old and new on each line.
EQUIV_RENAMES ?=
$(EQUIV)/in/netlist.v: $(EQUIV_NETLIST) scripts/netlist_without_ports.py $(EQUIV_RENAMES) FORCE
	@mkdir -p $(@D)
	python3 scripts/netlist_without_ports.py $< --remove-port scan_out $(if $(EQUIV_RENAMES),--renames $(EQUIV_RENAMES)) --out $@

# reference
$(EQUIV)/in/ref.v: $(RTL_FILES) tools/equivalence.mk
	@mkdir -p $(@D)
	gatesyn ref --top $(TOP) --lib $(NLDM)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $(MACROS:%=--lib $(NLDM)/%.lib) \
	    --remove-port scan_out --findings $(EQUIV)/ref_findings.txt -o $@ $(RTL_FILES) \
	    > $(EQUIV)/ref.log 2>&1 || { tail -20 $(EQUIV)/ref.log; exit 1; }

# Without the stages of synthesis as hints, the checker pairs no registers and gives
# no answer after some 13 minutes.
$(EQUIV)/in/stages/hints.lec: $(RTL_FILES) tools/synth.tcl tools/synth_stages.tcl $(SDC_FILES)
	rm -rf $(EQUIV)/in/stages $(EQUIV)/syn
	@mkdir -p $(EQUIV)/in $(EQUIV)/syn
	RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC_FILE) SYNTH_REPORTS=$(EQUIV)/syn \
	    SYNTH_NETLIST=$(EQUIV)/syn/dml_doa.v EQUIV_STAGES=$(EQUIV)/in/stages gatesyn tools/synth_stages.tcl \
	    > $(EQUIV)/syn/synth.log 2>&1 || { tail -20 $(EQUIV)/syn/synth.log; exit 1; }

# job
$(EQUIV)/job.yaml: tools/equivalence.yaml tools/equivalence.mk
	@mkdir -p $(@D)
	sed -e 's|@TOP@|$(TOP)|' -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET)|' \
	    -e "s|@LIBERTY@|$$(printf "'%s', " $(EQUIV_LIBERTY) | sed 's/, $$//')|" $< > $@

# ASAP7's flops hold the complement of the RTL register, and the reference names its
# registers by cell, so registers cannot pair one to one: the job is in mode replace.
equiv: $(EQUIV)/job.yaml $(EQUIV)/in/ref.v $(EQUIV)/in/stages/hints.lec $(EQUIV)/in/netlist.v
	@cmp -s $(EQUIV)/syn/dml_doa.v $(SYN)/dml_doa.v || \
	    echo "equiv: note: the hints come from a netlist other than $(SYN)/dml_doa.v"
	rm -f $(EQUIV)/report.json $(EQUIV)/eqcheck.log
	cd -P $(EQUIV) && eqcheck --config job.yaml > run.log 2>&1 || { tail -20 run.log; exit 1; }
	@grep 'Verdict' $(EQUIV)/run.log

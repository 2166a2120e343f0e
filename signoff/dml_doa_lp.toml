include = ["signoff/dml_doa_lp.limits.toml", "signoff/dml_doa.common.toml", "signoff/dml_doa.modes.toml"]

# Release 1.4.1: the low-power revision of the 1.44 GHz part, release 1.3.1's RTL with each
# memory clocked through a gate in its wrapper, synthesized and laid out at 0.694 ns with the
# spare cells of release 1.2's plan and a last ECO of threshold swaps. The bench is release
# 1.3.1's.
design = "$lp/source/design.json"

# The revision's build folder; a copy of it can be judged with -D lp=FOLDER.
[vars]
lp = "build/lp"

[files]
synth = "$lp/syn/dml_doa.v"
def = "$lp/eco_timing/pnr/final.def"
gds = "$lp/eco_timing/pnr/final.gds"

# A drop-in for release 1.3.1: the same ports, pins, pin order and outline as its layout.
[frozen]
start = "build/131/eco_timing/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the low-power revision replaces release 1.3.1 in the same place of the radar processor, so its abstract must match"

# The deliberate faults of ECO 2's bench and of the mend, which the bench must still catch on the
# revision
[[fault]]
patch = "tests/faults/grid_fault_never_set.patch"
build = "make lp-source"
fails = "bench"

[[fault]]
patch = "tests/faults/grid_fault_run_kept.patch"
build = "make lp-source"
fails = "bench"

[[fault]]
patch = "tests/faults/grid_fault_start_kept.patch"
build = "make lp-source"
fails = "bench"

[[fault]]
patch = "tests/faults/grid_fault_beats_start.patch"
build = "make lp-source"
fails = "bench"

[[fault]]
patch = "tests/faults/grid_fault_beats_write.patch"
build = "make lp-source"
fails = "bench"

[[fault]]
patch = "tests/faults/grid_fault_reset_kept.patch"
build = "make lp-source"
fails = "bench"

[[fault]]
patch = "tests/faults/reset_read_never_absorbed.patch"
build = "make lp-source"
fails = "bench"

[[fault]]
patch = "tests/faults/reset_read_flag_unused.patch"
build = "make lp-source"
fails = "bench"

[[fault]]
patch = "tests/faults/reset_read_data_cleared.patch"
build = "make lp-source"
fails = "bench"

include = ["signoff/dml_doa.limits.toml", "signoff/dml_doa.common.toml", "signoff/dml_doa.modes.toml"]

# Release 1.3.1: release 1.3's RTL with the mend of a register read met by a clk reset,
# synthesized and laid out anew at 0.694 ns in release 1.3's outline and pins, with the spare
# cells of release 1.2's plan and a last ECO of threshold swaps. The bench is release 1.3's
# with the reset_read run; -D source=build/131/release_source runs it on release 1.3's RTL.
design = "$source/design.json"

# The release's build folder; a copy of it can be judged with -D r131=FOLDER.
[vars]
r131 = "build/131"
source = "build/131/source"

[files]
synth = "$r131/syn/dml_doa.v"
def = "$r131/eco_timing/pnr/final.def"
gds = "$r131/eco_timing/pnr/final.gds"

# The deliberate faults of ECO 2's bench and of the mend
[[fault]]
patch = "tests/faults/grid_fault_never_set.patch"
build = "make 131-source"
fails = "bench"

[[fault]]
patch = "tests/faults/grid_fault_run_kept.patch"
build = "make 131-source"
fails = "bench"

[[fault]]
patch = "tests/faults/grid_fault_start_kept.patch"
build = "make 131-source"
fails = "bench"

[[fault]]
patch = "tests/faults/grid_fault_beats_start.patch"
build = "make 131-source"
fails = "bench"

[[fault]]
patch = "tests/faults/grid_fault_beats_write.patch"
build = "make 131-source"
fails = "bench"

[[fault]]
patch = "tests/faults/grid_fault_reset_kept.patch"
build = "make 131-source"
fails = "bench"

[[fault]]
patch = "tests/faults/reset_read_never_absorbed.patch"
build = "make 131-source"
fails = "bench"

[[fault]]
patch = "tests/faults/reset_read_flag_unused.patch"
build = "make 131-source"
fails = "bench"

[[fault]]
patch = "tests/faults/reset_read_data_cleared.patch"
build = "make 131-source"
fails = "bench"

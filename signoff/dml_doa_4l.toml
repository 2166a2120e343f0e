include = ["signoff/dml_doa_4l.limits.toml", "signoff/dml_doa.common.toml", "signoff/dml_doa.modes.toml"]

# Release 3.0.1: the 4-lane derivative of the low-power 1.44 GHz part, release 1.4.1's RTL
# (release 1.3.1's with the low-power patch) at LANES = 4, synthesized and laid out at 0.694 ns in an
# outline of its own, with the spare cells of release 1.2's plan and a last ECO of threshold
# swaps. The bench is release 1.3.1's, which runs at 4 lanes from BLOCK_ID.
design = "$l4/source/design.json"

# The derivative's build folder; a copy of it can be judged with -D l4=FOLDER.
[vars]
l4 = "build/4l"

[files]
synth = "$l4/syn/dml_doa.v"
def = "$l4/eco_timing/pnr/final.def"
gds = "$l4/eco_timing/pnr/final.gds"

# The deliberate faults of ECO 2's bench and of the mend, which the bench must still catch on
# the derivative
[[fault]]
patch = "tests/faults/grid_fault_never_set.patch"
build = "make 4l-source"
fails = "bench"

[[fault]]
patch = "tests/faults/grid_fault_run_kept.patch"
build = "make 4l-source"
fails = "bench"

[[fault]]
patch = "tests/faults/grid_fault_start_kept.patch"
build = "make 4l-source"
fails = "bench"

[[fault]]
patch = "tests/faults/grid_fault_beats_start.patch"
build = "make 4l-source"
fails = "bench"

[[fault]]
patch = "tests/faults/grid_fault_beats_write.patch"
build = "make 4l-source"
fails = "bench"

[[fault]]
patch = "tests/faults/grid_fault_reset_kept.patch"
build = "make 4l-source"
fails = "bench"

[[fault]]
patch = "tests/faults/reset_read_never_absorbed.patch"
build = "make 4l-source"
fails = "bench"

[[fault]]
patch = "tests/faults/reset_read_flag_unused.patch"
build = "make 4l-source"
fails = "bench"

[[fault]]
patch = "tests/faults/reset_read_data_cleared.patch"
build = "make 4l-source"
fails = "bench"

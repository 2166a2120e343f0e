# Release 2.0.1: the 1.6 GHz speed grade of dml_doa, release 1.3.1's RTL (release 1.0's with
# the patches of ECO 1, ECO 2 and the register-read mend) synthesized and laid out for a main
# period of 0.625 ns, with the spare cells of release 1.2's plan and a last ECO of threshold
# swaps. The bench and its design description are release 1.3.1's, with the main clock's
# period at 0.625 ns.
include = ["signoff/dml_doa_1g6.limits.toml", "signoff/dml_doa.common.toml"]

design = "$grade/source/design.json"

# The grade's build folder; a copy of it can be judged with -D grade=FOLDER.
[vars]
grade = "build/1g6"

[files]
synth = "$grade/syn/dml_doa.v"
def = "$grade/eco_timing/pnr/final.def"
gds = "$grade/eco_timing/pnr/final.gds"

# The grade's constraints are the 1.44 GHz part's with clk_period set to 625 ps: the clock,
# the scan ports' 40% of it and the crossings' and resets' one-period bounds follow it, and
# every other budget and exception stays as it is, with its reason in the constraints.
[[mode]]
name = "func"
sdc = ["constraints/func_1g6.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_1g6.sdc"]

# A drop-in for release 1.3.1: the same ports, pins, pin order and outline as its layout.
[frozen]
start = "build/131/eco_timing/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the grade replaces release 1.3.1 in the same place of the radar processor, so its abstract must match"

# The deliberate faults of ECO 2's bench and of the mend, which the bench must catch at the
# grade's period too
[[fault]]
patch = "tests/faults/grid_fault_never_set.patch"
build = "make grade-source"
fails = "bench"

[[fault]]
patch = "tests/faults/grid_fault_run_kept.patch"
build = "make grade-source"
fails = "bench"

[[fault]]
patch = "tests/faults/grid_fault_start_kept.patch"
build = "make grade-source"
fails = "bench"

[[fault]]
patch = "tests/faults/grid_fault_beats_start.patch"
build = "make grade-source"
fails = "bench"

[[fault]]
patch = "tests/faults/grid_fault_beats_write.patch"
build = "make grade-source"
fails = "bench"

[[fault]]
patch = "tests/faults/grid_fault_reset_kept.patch"
build = "make grade-source"
fails = "bench"

[[fault]]
patch = "tests/faults/reset_read_never_absorbed.patch"
build = "make grade-source"
fails = "bench"

[[fault]]
patch = "tests/faults/reset_read_flag_unused.patch"
build = "make grade-source"
fails = "bench"

[[fault]]
patch = "tests/faults/reset_read_data_cleared.patch"
build = "make grade-source"
fails = "bench"

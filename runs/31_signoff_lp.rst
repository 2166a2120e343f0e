Run 31: make signoff, failed on one port buffer
===============================================

``make signoff SIGNOFF_FLAGS=--record`` on a clean clone of commit d3f4a6d
with an empty build folder and an empty home, 60 minutes (exit 2).

Releases 1.0 to 1.3 rebuilt to the final DEFs of runs 21 and 22, and the
grade to run 27's; release 1.3's own checks and equivalence passed. Release
1.4 rebuilt to run 30's final DEF (sha256 4b0419cc3d...), and its power
report, own checks, placed check, pins check, equivalence check and the
memory clock gate bench with its broken gates passed. The sign-off run on
signoff/dml_doa_lp.toml failed one check::

    FAIL  electrical   12 of 13 items passed, 468 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_addr[3]
    SIGNOFF FAIL dml_doa_lp (not signed off): 29 passed; failed: electrical

Every other check passed, power at 112.43 mW against the goal of 125 mW,
setup +14.6 ps at SS and hold +4.1 ps at FF in both modes
(runs/31_signoff_lp.json).

Cause: reg_addr[3] drives an AO32x1 directly in the final layout. The port
stage put a buffer on it (rebuffer1 in 7_repair_design.odb), and the setup
repair before the tree removed it (9_repair_timing.odb), as it may remove
any buffer. In run 28, at another placement, it left them all.

Fix: KEEP_PORT_BUFFERS = 1 for the revision (flow/port_buffers.tcl): every
buffer on a port's net is dont_touch while the setup repair before the tree,
the repairs behind it and those at global route run. The earlier releases
keep their settings and layouts.

Runs 44 to 47: sign-off of the four releases with the register-read mend
========================================================================

Each run is ``make signoff-<release> SIGNOFF_FLAGS=--record`` on a clean
clone with an empty home: run 44 release 3.0.1 on commit 8faa486, run 45
release 1.3.1 on 468d4b5 (which holds its port buffers through the repairs),
and runs 46 and 47 releases 1.4.1 and 2.0.1 on d22fd62, both in one clone.
d22fd62 adds only the checksum of run 45's DEF to 468d4b5, and neither
commit changes the 4-lane flow of 8faa486. Each clone's build folder started
from a copy of the working build's layout folders; every stage whose inputs
differed ran again, and each final DEF equals the recorded one (release 3.0.1
runs/43_final_def.sha256, 1.3.1 runs/45_final_def.sha256, 1.4.1
runs/41_final_def.sha256, 2.0.1 runs/42_final_def.sha256).

Release 1.3.1's layout: run 40's sign-off failed its electrical check on 18
reg_addr inputs whose port buffers the placement repair had removed.
Commit 468d4b5 holds every port buffer through the repairs
(KEEP_PORT_BUFFERS = 1, as releases 1.4.1 and 3.0.1 do): the repairs held
359 buffers at placement, 353 behind the tree and 357 at global route, and
the last ECO swapped no cell. In the working build, before the commit, the
sign-off command's timing and electrical groups passed on the new layout
(``--only timing,electrical``) and so did the own checks.

Memory: the first starts of runs 44, 45 and 46 overlapped, and the kernel
killed the sign-off processes of runs 44 and 45 (run 44 after goals, in its
faults check, which compiles nine fault benches at once, about 3.6 GB each;
run 45 after sdc) and of run 46 (after design). Each make target went on
with its own checks, which do not need the sign-off's report, and they all
passed but the power reports. The sign-off command then ran again in each
clone's build folder with ``--record``, followed by the power report
(``signoff run signoff/dml_doa_4l.toml --record --out
build/signoff/dml_doa_4l`` and the like): run 44 alone, run 45 alone, and
run 46 first alone, when the kernel killed it again in its faults check
(11.8 GB in the run's own process beside the nine compilers). A 24 GB swap
file was then added to the machine, and run 46's sign-off command ran a
third time beside run 47's make target, which ran whole. With both in
their faults checks the machine used up to 11 GB of swap; no process was
killed.

Sign-off
--------

================ ================================================================
run, release     sign-off command
================ ================================================================
44, 3.0.1        SIGNOFF PASS: 29 passed; not applicable: frozen, antenna,
                 rebuilt, levels, record; 51.7 minutes (gatesim 42 of them);
                 excerpt runs/44_signoff_4l.json
45, 1.3.1        SIGNOFF PASS: 29 passed; not applicable: frozen, antenna,
                 rebuilt, levels, record; 43.6 minutes (gatesim 36 of them);
                 excerpt runs/45_signoff_131.json
46, 1.4.1        SIGNOFF PASS: 30 passed (frozen 4 of 4 against release
                 1.3.1's layout); not applicable: antenna, rebuilt, levels,
                 record; 59.1 minutes beside run 47; excerpt
                 runs/46_signoff_lp.json
47, 2.0.1        SIGNOFF PASS: 30 passed (frozen 4 of 4); not applicable:
                 antenna, rebuilt, levels, record; make target 67.9 minutes
                 beside run 46, own checks included; excerpt
                 runs/47_signoff_1g6.json
================ ================================================================

================================ ========== ========== ========== ==========
figure (sign-off command)        1.3.1      1.4.1      2.0.1      3.0.1
================================ ========== ========== ========== ==========
setup at SS                      +15.3 ps   +17.4 ps   +5.7 ps    +15.1 ps
hold at FF, both modes           +0.4 ps    +3.6 ps    +3.2 ps    +4.3 ps
power on the workload            166.4 mW   114.31 mW  185.85 mW  86.55 mW
static drop, VDD and VSS         2.07,      1.23,      2.29,      1.47,
                                 1.80%      1.34%      1.99%      1.31%
port skew at SS                  12.1 ps    14.3 ps    13.3 ps    13.2 ps
cells synthesized                78,799     78,591     82,301     58,929
cells placed                     95,384     95,957     96,607     71,490
mutants, all and control         28/30,     28/30,     28/30,     29/30,
                                 20/20      20/20      20/20      20/20
faults                           9 of 9     9 of 9     9 of 9     9 of 9
RTL bench time                   36.2 s     44.8 s     36.7 s     61.9 s
================================ ========== ========== ========== ==========

The worst paths: release 1.3.1's hold is steer_tlast to the steering
loader's last-beat register (+0.4 ps, with its port buffer held; the flow's
own extracted timing read +4.5 ps at FF), and its setup a register-file
read into a lane (+15.3 ps); release 1.4.1's setup is a lane product to its register-file write
data (+17.4 ps) and its hold scan_in[0] to the first flop of chain 0; the
grade's setup is steer_tdata[94] to its port register (+5.7 ps) and its
hold scan_in[7] to the first flop of chain 7. Run 40's layout of release
1.3.1 had hold +7.8 ps with the port buffers free, and its electrical check
failed on 18 of them; with them held, hold repair can no longer trade the
port buffer against the delay behind it, which leaves the thin margin.

Own checks
----------

All own checks of the four make targets passed; the power reports ran after
the sign-off runs.

================ ================================================================
release          own checks
================ ================================================================
1.3.1 (run 45)   scan shift (8 chains, 7,803 bits each), four-state RTL and
                 netlist, floorplan and scan on the routed DEF, Vt (SLVT
                 11.4%), clock report, route check (+10.2 ps setup SS, +4.5
                 ps hold FF, no overflow, no router violation), hold report
                 (3,188 hold buffers), spare check, LANES check, placed check
                 (tiles 47.9 to 49.1%, pending), pins, equivalence
                 (EQUIVALENT), bench on release 1.3's RTL (reset_read alone
                 fails, at 0 ns after reg_req)
1.4.1 (run 46)   scan shift, four-state RTL and netlist, floorplan and scan on
                 the routed DEF, Vt (SLVT 11.8%), clock report, route check
                 (+13.8 ps setup SS, +8.7 ps hold FF), hold report (2,988 hold
                 buffers), spare check, placed check (tiles 48.5 to 49.5%,
                 pending), pins, equivalence, memory clock gate bench and its
                 two broken gates
2.0.1 (run 47)   scan shift (8 chains), four-state RTL and netlist, floorplan
                 and scan on the routed DEF, Vt (SLVT 26.7% on the final
                 layout), clock report, route check (+4.1 ps setup SS, +3.9
                 ps hold FF), hold report (2,857 hold buffers), spare check,
                 placed check (tiles 48.8 to 49.9%, pending), pins,
                 equivalence
3.0.1 (run 44)   scan shift, four-state, floorplan with nothing pending (tiles
                 41.7 to 44.4% placed), Vt (SLVT 8.2%), clock report, route
                 check (+8.4 ps setup SS, +4.8 ps hold FF), hold report (3,009
                 hold buffers), spare check, placed check, pins, equivalence,
                 memory gate bench and its mutants
================ ================================================================

Run 16: hold buffers by class, chains restitched by the tree
=============================================================

Run 14 closed with about 10,000 hold buffers, a tenth of the final cells. We
counted them by the path that each repairs with ``make hold-report``, which
lists the buffers of the final database, names those already present after
the repair behind the tree, and times every path through them at FF on the
extracted SPEF. On the layout of run 14 (rebuilt from commit 40e64c4, the same
layout figure for figure) three quarters of them sat on scan shift paths.

Cause
-----

The chains were stitched by place after global placement, in serpentine bands
of 10 um, before the tree existed. Neighbours in a chain then hang on
different leaves, often under different branches, and the 14 to 22 ps median
skew between them is more than the 30 ps clock-to-QN leaves after the hold
time and the 8 ps hold uncertainty. For example the pair with the largest
count of buffers between branches was the control region and tile 0, with
1,554 buffers. Functional paths between leaves and branches took much less.

The hold margin of repair was 5 ps on top of the 8 ps uncertainty. The last
global route of run 14 left 7.11 ps at FF and extraction gave 5.61 ps, so
the estimates lose about 1.5 ps to extraction, and the sign-off command read
0.6 ps less than the flow's own timing (5.0 ps).

Fix
---

Both causes went into one run, judged at global route:

- The clock tree stage stitches the chains again once the tree is built
  (``flow/scan_chains.tcl``). It walks each clock's tree depth first from the
  port, takes at each net the item nearest to the flop taken last, so that the
  flops of a leaf follow each other and sibling leaves sit side by side, and
  cuts the order into 7 chains on clk and 1 on reg_clk as before, none ending
  on a synchronizer's first stage. 24 buffers that the placement repair had
  put on the old scan nets were left without loads and removed.
- The hold margin is 2 ps behind the tree, where global route repairs again,
  and 3 ps at global route, which covers the 1.5 ps to extraction and the
  0.6 ps to the sign-off reading.

The 1,446 sinks that the builder moved from their branch onto subtrees of the
trunk carry 13 scan and 153 functional buffers after the fix, so we left the
builder's settings alone. The skew bound stays at 25 ps, which the port
registers' window needs.

First try
---------

The first try of the restitch reused each chain's scan-out buffer by its
name. The placement repair had meanwhile driven scan_out[6] through a new
string of inverters from the old chain's last flop and given the old
buffer functional loads of that flop. The restitch moved that buffer's input
to the new chain's end, which cut chain 6 short and fed 13 loads from the
wrong flop. The scan shift simulation on the final netlist caught it::

    scan_chains: scan flop gen_bank[6].u_steer_bank.u_sram.wdata_q[0]$_DFF_P_ is on no chain
    scan_chains: 451 more scan flops are on no chain

The stitch now reuses a scan-out buffer only where it drives the port
itself, and otherwise drives the port from a new buffer. The old string is
left without loads and removed with the other unloaded buffers and inverters
(129 in all). The figures below come from the second try.

Result
------

================================= ============ ============
hold buffers repairing            run 14       run 16
================================= ============ ============
scan shift, other leaf of branch  4,127        116
scan shift, other branch          2,732        1
scan shift, off-branch sink       806          10
functional, other leaf of branch  367          604
functional, other branch          690          1,403
functional, off-branch sink       118          124
port input                        846          748
port output                       13           68
synchronizer or reset             10           1
input buffer of a port            76           77
gate input, path not traced       274          441
total                             10,059       3,593
added behind the tree             7,697        2,454
added at global route             2,362        1,139
================================= ============ ============

The functional classes grew by about 960 buffers. A buffer that the repair put
at a flop's output for its scan path also delayed the functional paths from
that flop, and the report counts each buffer once, by the first path through
it, so part of the earlier scan count likely also served functional paths. We
did not measure this split. Port inputs keep about 750 buffers, because the
input budgets leave the port registers a median of 23 ps short of hold without
them, as in run 14.

From the logs and checks of run 16, the working tree of commit 2ed619f with
the stitch fixed::

    Stitch: chains in the order of the clock tree, 129 unloaded buffers and inverters removed
    [INFO RSZ-0032] Inserted 2428 hold buffers.          (repair behind the tree, with 26 from setup repair)
    [INFO RSZ-0032] Inserted 1139 hold buffers.          (repair at global route)
    route_check: route_setup_slack_slow 8.66 met
    route_check: route_hold_slack_slow 24.81 met
    route_check: route_hold_slack_fast 6.65 met
    91409 cells, SLVT 12.0% of 91395 standard cells
    SCAN PASS: 8 chains shifted 7803 bits each

The final design has 6,426 cells fewer than run 14 (97,835), and the final
netlist is equivalent to the RTL. The sign-off runs of the same flow are runs 17 and 18.

Global route edges over the adjusted capacity
----------------------------------------------

The last global route reports 12 gcell edges over the adjusted capacity (9 in
run 14), each by one track, all with free tracks, and none of them short of
tracks. All lie in tile 1 between x = 130.5 and 142 um and y = 105 and 118 um,
in the gcell columns that hold the M5 straps of the grid (x = 130.98, 131.17,
136.38, 141.78 and 141.97 um). The layer table puts them on M2, M4 and M6, the
horizontal layers. There the grid's stacked vias from M2 up to M5 take M2 to M4
tracks at every row, the lane logic of tile 1 is at its densest, and the
branch buffer of tile 1 at (134.0, 111.2) um starts its subtree's nets. The
cause is local demand, not the floorplan, the pins or a layer adjustment:
global routes of the same database with the adjustment of M4 to M7 cut from
15% to 10%, or of M2 from 50% to 45%, still leave 1 to 5 such edges, in the
same place. The detailed router finishes them with no violation, so they stay
as they are.

Sign-off on a copy
------------------

``signoff run signoff/dml_doa.toml -D layout=build/snap/run16`` on a copy of
the layout, both modes, about 61 minutes::

    slack setup/func/SS 0.011628 ns (at least 0), gen_lane[7].u_vrf_slice.r1_q[11]$_DFF_P_/QN to gen_lane[7].u_lane.rr_high_q[25]$_DFF_P_/D
    slack hold/func/FF 0.006284 ns (at least 0), reg_addr[6] to u_reg_port.pin_addr_q[6]$_DFFE_PP_/D
    FAIL  gatesim      17 of 18 items passed, 3236 s
            fail final/test=backpressure: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
    FAIL  record       16 of 17 items passed, 0 s
            fail cell_area_um2: 14992, recorded as 15509 (within 310)
    SIGNOFF FAIL dml_doa (not signed off): 27 passed; failed: gatesim, record

Every other check passed, the goal on the die area included. The record
check failed because the hold fix took 517 um^2 of cells out, as it should,
so the closing run records the figures again. The backpressure test
simulates 1 ms of the final netlist at about 0.7 us a second, about 24
minutes, and ran into the 20-minute time-out of a single test at every seed;
the configuration now sets ``patience = 2``, which doubles the time-outs. The
closing runs are runs 17 and 18.

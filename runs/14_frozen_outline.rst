Runs 13 and 14: the committed tree, the frozen outline and a passing sign-off run
=================================================================================

Run 13 is the flow of commit 4ddb4d0: the clock tree as committed (each memory
clock on its own buffer at its pin, fed from the net above its wrapper's gate
leaf) and the port registers found past port and hold buffers. It placed the
frozen netlist at 14,378 um^2 of cells with taps, 61.9% of the L. At 62% that
area gives the side already in use, S = 252.72 um, so commit e26891e writes it
into ``PLACED_CELL_AREA`` and the outline is fixed. Run 14 is the flow of that
commit from synthesis to GDS. It gave the same layout as run 13, figure for
figure, and the whole sign-off run read it.

Flow
----

From the logs and the project's checks of run 14::

    [INFO CTS-0901]  Latency 391.3 - 413.4 ps, skew 22.0 ps, largest slew at a register 33.5 ps
    [INFO RSZ-0032] Inserted 7645 hold buffers.          (repair behind the tree)
    [INFO RSZ-0032] Inserted 2300 hold buffers.          (repair at global route)
    [INFO GRT-9010] 9 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.
    [INFO DRT-0199]   Number of violations = 0.
    route_check: route_overflow 0 met
    route_check: router_violations 0 met
    route_check: route_setup_slack_slow 11.67 met
    route_check: route_hold_slack_fast 5.61 met
    slow clk: 18204 registers, insertion 389.0 to 427.4 (mean 408.4), skew 38.4
        port registers: 283, farthest 9.8 from their mean 396.0 (within 30)
    fast clk: 18204 registers, insertion 234.2 to 265.4 (mean 249.9), skew 31.2
        port registers: 283, farthest 10.2 from their mean 239.9 (within 30)
    97835 cells, SLVT 11.4% of 97821 standard cells
    SCAN PASS: 8 chains shifted 7803 bits each

Each memory is clocked 58 to 123 ps ahead of its wrapper's registers at SS and
40 to 62 ps at FF (``make clock-report``). Of the 18,204 clk registers, 1,446
hang on subtrees that the builder grew from the trunk rather than below a
branch buffer; all 283 port registers stay on their edge's branch.

Sign-off
--------

``signoff run signoff/dml_doa.toml --record`` on the copy of run 14, about
32 minutes, both modes::

    SIGNOFF PASS dml_doa: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    slack setup/func/SS 0.012853 ns (at least 0), gen_lane[7].u_vrf_slice.r1_q[2]$_DFF_P_/QN to gen_lane[7].u_lane.rr_low_q[25]$_DFF_P_/D
    slack hold/func/SS 0.01202 ns (at least 0), scan_in[7] to u_reg_port.refused_q[15]$_DFF_P_/SI
    clocks port_skew/func/SS/clk 0.016641 ns (at most 0.0347), 0 of 297 port registers over
    ir drop/VDD 2.0944 % (at most 3), 14.7 mV at u_result_queue.bank[0].u_sram.u_macro
    ir drop/VSS 1.8194 % (at most 3), 12.7 mV at u_result_queue.bank[0].u_sram.u_macro
    drc gds/wires 0 wires, vias or pins of the database are missing from the GDS

============================== ============== ==============
figure                         run 12         run 14
============================== ============== ==============
verdict                        FAIL (config)  PASS
setup slack, func SS           +15.7 ps       +12.9 ps
hold slack, func FF            +4.8 ps        +5.0 ps
hold slack, shift FF           +4.8 ps        +5.0 ps
clock latency at SS            433 ps         387 ps
clock skew                     37.6 ps        36.4 ps
port skew (limit 34.7 ps)      8.0 ps         16.6 ps
placed cells                   99,430         97,821
cell area                      15,630 um^2    15,509 um^2
wire length                    918,605 um     915,291 um
power (workload)               166.9 mW       165.8 mW
IR drop, VDD                   2.10%          2.09%
router violations, DRC         0, 0           0, 0
============================== ============== ==============

The memories' powers rest on power.macro_mw and their timing on typical-only
views derated by 10%, so those figures are estimates. The DRC deck ran on a
sample of the die's windows, as the command does, and 73,652 markers lie in
rules that stock blocks break too. The macros are black boxes in DRC and LVS,
since the kit ships no layout for them.

Register file
-------------

``make regfile-report`` on the final database of run 14 with the extracted
SPEF of each corner (slack in ps)::

    port  setup SS  setup FF  hold SS  hold FF
    R0      50.55    332.72    52.65    16.14
    R1      64.55    339.59    83.21    30.80
    R2      51.05    340.47    42.93    12.31
    W0     115.18    376.47    75.61    33.60
    W1     192.61    421.70    73.57    33.04

Open after these runs
---------------------

The pair tiles stay at 46.5 to 47.5% at placement against the plan's 45%
(``floorplan_tile_density`` in signoff/pending). The limits file's ``cells``
entry reads as a ceiling of twice the plan where the command reads it as the
planned size (``limits_cells``); nothing fails on it. About 10,000 hold
buffers (10% of the cells) come with this tree, most of them on short paths
between registers on different branches, and they cost area and some power
but no target.

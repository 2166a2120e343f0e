Run 32: port buffers kept, and the ECO of threshold swaps
=========================================================

Settings: run 30's with KEEP_PORT_BUFFERS = 1 (a0f7fb9), then the ECO stage
of 622a0f8 on the spare layout, eight threads (six for the ECO) in the
working build folder.

=================================== ===============================================
figure                              run 32
=================================== ===============================================
port buffers                        358 held through the repairs; reg_addr[3] keeps
                                    its buffer
global route                        +8.4 ps setup, +8.6 ps hold after repair; no
                                    gcell edge short of tracks
routed, flow's timing               setup -0.83 ps SS (one endpoint, 5 under the 2 ps
                                    margin), hold +6.48 ps FF, +22.3 ps SS
sign-off, slack and electrical      setup +6.3 ps SS, hold +6.5 ps FF, electrical
(--only, before the ECO)            passed (13 of 13)
ECO of threshold swaps              4 hold buffers to SLVT (hold23353, hold35240,
                                    hold36003, hold36689); setup +5.15 ps SS, hold
                                    +6.48 ps FF; no cell added or moved, no wire
                                    changed
clock report                        all 283 port registers on their branches, within
                                    9.5 ps of their mean; memories 32.5 to 70.2 ps
                                    ahead of their wrappers' registers at FF
hold buffers                        4,018: 1,161 on port inputs (run 30: 789), 8 on
                                    7 memory inputs
SLVT                                12.8% of the final cells
own checks                          make lp-checks, lp-pins-check, lp-equiv
                                    (EQUIVALENT) passed on the ECO's layout
=================================== ===============================================

The failing path runs from res_tready (330 ps input budget, from the port
registers' mean arrival of 412 ps at SS) through the input buffer, a NAND,
an AND that fans out to 34 loads and four hold buffers to
u_result_queue.out_data_q[12]. The hold buffers are there for the same
input's zero minimum delay at FF. The global route's repair left it with
little margin, and extraction took 0.83 ps more. Swapping the four hold
buffers to SLVT takes 6 ps off the path at SS, and the path's hold at FF
stays above the design's worst.

The port registers arrive about 20 ps later in this layout than in run 30,
so the hold repair put 372 more buffers on port inputs, whose minimum
external delay is zero.

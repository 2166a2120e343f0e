Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. A second reading of the plan added DR-13. Each row gives
the failing case, the fix now in the specification, and the test or run that
covers it.

The review found these sound as planned: the fixed-point ranges (79-bit
numerator, b within 18 bits, accumulators below 2^37), the V2 and V3 overwrite
order in the 16 and 32-cycle slots, the 9-stage coefficient loop, about 12,500
cycles per detection at 8 lanes, 14,767 um^2 of macros, the pin counts per
edge, the SRAM read path and the single port register at each pin.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A 70 x 84 um pair tile leaves 3,070 um^2 for two lanes with about
       1,700 um^2 of cells and 2,600 flops, 55% before the clock tree and
       60 to 70% after repair, in the region where the register file, its
       read multiplexers and the lanes contend for tracks.
     - high
     - Tiles of about 70 x 108 um span the arm, with a band of rows past the
       banks (about 40%). A central column in the south arm takes the
       reduction, sequencer and result queue. Each tile must stay within 45%
       density at placement.
     - The floorplan check reports density per tile on the placed design.
       Run 14 gives 46.5 to 47.5%, because the lanes synthesize to about
       2,550 um^2 a tile, and the item is open. The routed layout has no
       overflow against the tracks and no router violation. In run 18
       (make route-usage) the global route fills at most 78, 88, 75 and 83%
       of a layer's tracks at any gcell edge of tiles 0 to 3 on M2 to M7,
       and the 90th percentile of each layer stays at or below 44, 58, 44
       and 46%. The register-file ports keep at least 50.5 ps of setup slack
       at SS (R2) and 17.1 ps of hold slack at FF (R0) in the same run
       (make regfile-report).
   * - DR-2
     - A pointer behind a clock gate enabled only by its commit strobe keeps
       its power-up value through rst_n, because a synchronous reset never
       passes a closed gate. The sequencer then reads stale slots and
       registers keep old values through a reset.
     - high
     - Every gate whose group holds a reset register is enabled by its
       enable or the domain's reset.
     - The four-state reset check (make xcheck: no control output unknown
       after reset, on the RTL and the synthesized netlist).
       Bench run resets, which resets each domain alone in mid-traffic and
       reads every status register after.
   * - DR-3
     - A grid load that loses its TLAST holds the banks forever. rst_n at
       beat 1003 of a load makes the next beat word 0 of a point, so every
       later word lands four banks off without an error.
     - high
     - A load is 8 x N beats from a beat with steer_tuser set. Beats before
       a start marker or past the length are dropped and counted, as is a
       misplaced TLAST.
     - Bench run framing: lost TLAST, early TLAST, rst_n in mid-load
       followed by a new load, and a load that wraps past point 255.
   * - DR-4
     - During a burst the ingress writes bank j mod 4 every cycle while the
       snapshot load wants all four banks, so one single-port bank is asked
       for a read and a write in each load cycle.
     - medium
     - The ingress always wins. The load reads the other three banks and
       takes at most six cycles.
     - Bench run snapshot: back-to-back packets during every snapshot
       load, every result bit-exact.
   * - DR-5
     - A reload granted only between detections gets 30 to 45 beats a gap,
       so a full grid is spread over about 60 detections, each swept on a
       mixed grid.
     - medium
     - A load holds the grid from its first beat to its last, and no
       detection starts meanwhile. A running detection finishes on the old
       grid.
     - Bench run reload: a reload while detections are queued, each result
       equal to the result on exactly one grid.
   * - DR-6
     - With rst_n held while the radar PLL locks, clk is stopped, and a
       register read waits until the reset ends, or forever. A synchronous
       reset synchronizer cannot even assert without its clock.
     - medium
     - rst_n is synchronized into reg_clk. While the clk domain is in reset,
       accesses to its registers are refused at once (writes discarded,
       reads zero) and counted in REFUSED on the reg_clk side.
     - Bench run refusal: rst_n held and clk stopped during reads and
       writes, then an access in the first cycle after each reset ends.
   * - DR-7
     - An all-zero grid, or one with a single non-zero point, leaves a pass
       without a valid candidate. The divider then computes 0/0 and reports a
       phantom target at index 0 with the largest likelihood.
     - medium
     - Without a valid candidate the divide is skipped, the likelihood is 0
       and a no-target flag is set in the result.
     - Bench run grids: an all-zero grid and a single non-zero grid
       point. Model self-checks.
   * - DR-8
     - With scan_en held at 1 the timer passes no edge through the clock
       gates, so no shift hold is repaired on the gated flops, and shift mode
       then fails hold at the fast corner.
     - medium
     - The flow repairs against an SDC with scan_en free and its shift
       budget. Only the sign-off shift mode holds scan_en at 1.
     - Sign-off shift mode on the routed layout, hold at the fast corner
       (+5.0 ps, run 14), and the scan shift simulation through every chain
       of the final netlist (make scan-sim).
   * - DR-9
     - Every macro input misses hold at the fast corner by about 18 ps when
       the macro shares a clock leaf with its wrapper registers, which costs
       2,000 to 3,000 hold buffers in the tiles.
     - medium
     - Macro clock pins are tapped one buffer level above their wrapper
       registers, about 40 ps early at the fast corner.
     - Hold at the fast corner after the clock tree, with the hold-buffer
       count, in runs 12 and 14: each memory is clocked 40 to 62 ps ahead of
       its wrapper's registers at FF (run 14), and on the placement of run 12
       this tap left 159 of the 1,546 memory inputs short of hold before
       repair. Most of the 10,000 hold buffers lie elsewhere.
   * - DR-10
     - About 275 port data registers behind clock gates arrive about 70 ps
       after the ungated valid and ready registers at the slow corner,
       outside the 30 ps port-skew window.
     - medium
     - Port registers use load-enable multiplexers and no gate, share one
       clock branch per edge, and the west and south branches are balanced.
     - Port skew in the sign-off clock check at every corner (16.6 ps at
       most, run 14) and make clock-report (every port register within
       10 ps of the port registers' mean).
   * - DR-11
     - A crossing bound of one clk period becomes 10 ns in shift mode, above
       the specification's longest set_max_delay of 0.694 ns.
     - low
     - A fixed 0.694 ns bound with -ignore_clock_latency in both modes.
     - Early sign-off run on the placed design in both modes, in CI.
   * - DR-12
     - LANES = 6 gives 5 rows a lane, so elements 30 and 31 are never loaded
       and no lane matches a steering bank, without an error.
     - low
     - Elaboration stops unless LANES is 4 or 8.
     - The LANES check in CI (make lanes-check) elaborates with LANES = 6
       and expects the failure, and with LANES = 4 and expects success.
   * - DR-13
     - A grid from -90 to +90 degrees holds the same vector at points 0 and
       255. With a target at endfire picked as the fixed vector, candidate
       255 gets c = 16383 instead of 16384, b of one count per element,
       d = 32 and a likelihood of 32 million against 2.9 million for a real
       target near broadside. Only the fixed index was masked, so the block
       reported one direction twice and lost the second target.
     - high
     - A candidate is valid only when d is at least 256, a bound above the
       rounding noise of Gram-Schmidt (d of at most 94) and far below any
       genuine grid neighbour.
     - Bench run grids with the endfire grid and detection. Model
       self-check of the same case.

Low-power revision
------------------

The changed plan of release 1.4 (the plan, The low-power revision) was
reviewed once against the requirements and that plan alone, while its first
layout ran, and before any layout was judged. The review worked through the memory's setup and hold with the gate in
its clock path at SS and FF, an access after an idle cycle and back-to-back
accesses, the steering load, shift and capture, each reset alone, and the
gated clocks in the tree's balance. It found these sound: the access after an
idle cycle (the gate's latch takes enable_q in the low phase and passes the
next edge), back-to-back accesses, write and read of one address in turn, the
gate's enable timing (about 450 ps at SS), the read path at SS, the steering
load, shift and capture, each reset alone, the port registers' skew and the
three-cycle latency of the wrappers.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - LP-1
     - The saving rests on the power analysis charging each memory's clk pin
       at the gated rate. That pin is driven by a buffer that the flow adds
       behind the gate, which no RTL simulation has, and a power analysis
       that gives unannotated clock pins the clock's rate would charge all
       14 pins in full and report about 165 mW.
     - high
     - No change to the design. The sign-off takes its activities from a
       simulation of the final netlist, so every pin of the gate and the
       buffer is annotated.
     - The sign-off power check on the revision's layout, and
       ``make lp-power-report``, which gives each memory's clk pin rate
       (steering banks 1.78e8 toggles a second, 6.2% of clk, in runs 28 and
       33). Release 1.3's run with free memory clocks gives 165.1 mW, run 33
       112.95 mW.
   * - LP-2
     - The gate's delay comes off the memory's lead over its wrapper's
       registers. A lead of 40 ps at FF less about 16 ps leaves 24 ps, and
       the 50 ps input hold then needs buffers on many of the 1,546 memory
       inputs, in tiles that are already over their density.
     - medium
     - The gate takes the feed one level above the wrapper's registers, as
       the memory's buffer did, and the clock report prints each memory's
       lead over its wrapper's registers and over the earliest of them.
     - make clock-report and make hold-report on the revision's layout. In
       run 33 the memories lead their wrappers' registers by 32.5 to 70.2 ps
       at FF (release 1.3: 33.3 to 73.7 ps), and the hold repair put 8
       buffers on 7 of the 1,546 memory inputs (release 1.3: none). Hold at
       FF in the sign-off run: +6.5 ps.
   * - LP-3
     - Nothing checks that the gate passes exactly the edges of the
       accesses. With its enable tied high the block works and only the
       power shows it, so the bench cannot tell.
     - low
     - A testbench of the three wrappers, tb/macro_gate_tb.sv, counts the
       memory clock's edges in every cycle against ce_in and checks the read
       data against a reference memory, with shift phases.
     - make macro-gate-check in CI, which also runs two broken gates
       (enable tied high, enable from the unregistered request) and
       requires both to fail.

4-lane derivative
-----------------

The plan of release 3.0 (the plan, The 4-lane derivative) was reviewed once
against the requirements, the architecture, the derivative's limits and that
plan alone, after the trial placements that fixed S and before any layout was
judged. The review worked through macro and pin fit at S = 239.76 um, the bank
reads and register-file reads at 4 lanes, the coefficient loop, the drop in
the smaller grid, port budgets and hold on port inputs, and tile densities.
It found these sound: S from the formula (237.23 um of core, 239.76 um with
margins), the 14,767 um^2 of macros, the pin counts on each edge (83 det\_
pins in 31.3 um of M4, 303 others in 239.8 um of M5), lane L reading banks 2L
and 2L+1 inside tile L, the coefficient loop with 17 cycles of room at 4
lanes, 32 cycles a candidate and about 24,900 a detection, the scan chains
(seven of about 2,228 flops on clk), and the drop, estimated near release
1.4's.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D4-1
     - From the plan's figures, the detection buffer (52.5 um) and tile 3
       (67.87 um) need 120.4 um in a north-west arm of 118.8 um, and in the
       south arm the tiles and the column fill the core with no room for
       the halos between neighbouring banks.
     - high
     - No change to the floorplan script, which places each bank one inset
       (1 um) inside its tile's edge on the site grid, so that neighbouring
       macros stand one halo (2 um) apart, and takes tile 3's west edge
       from the notch. The plan's text now gives these places (tile 3 from
       52.5 to 118.3 um, the buffer's east column ending at 50.5 um).
     - The floorplan check on the placed and routed layouts (macros inside
       the core, on the rows' grid, not overlapping, notch empty), in CI
       and in make signoff-3.0. Runs 34 to 37: macros pass; the closest
       neighbours are 2.0 um apart.
   * - D4-2
     - By the plan's own figures a south tile holds about 2,050 um^2 of
       cells in 4,225 um^2 of rows, 48.5%, over the check's 45%, and the
       plan listed the item as pending before any attempt at 4 lanes.
     - high
     - Three attempts at placement in the fixed outline: release 1.4's
       density of 0.56 (44.1 to 47.8%), a central column of 26 um (41.7 to
       49.0%, the column's cells spill into tiles 0 and 1), and a placement
       density of 0.50 (43.4 to 44.9%). The last is taken: the rows outside
       the memories average 42%, and the lower target spreads the tiles
       toward it.
     - The floorplan check on the placed layout with nothing pending
       (make 4l-placed-check, in CI and make signoff-3.0). Run 37: tiles
       44.9, 44.6, 43.4 and 44.6%, every lane with at least 90% of its
       registers in its tile.
   * - D4-3
     - Every port input has a minimum delay of 0, so nearly every input
       needs hold cells; on res_tready, which feeds the result queue's
       load enables, they squeezed the setup window in release 1.4
       (four hold buffers and a miss of 0.83 ps before the ECO).
     - medium
     - Port delays are referenced to the port registers' mean arrival
       (constraints, at_mean_arrival), and the port registers stay on
       their edge's branch within 30 ps of that mean. The hold need of a
       port input is then its hold time, the 8 ps uncertainty and the
       clock's derate, not the tree's insertion. The derivative keeps the
       result queue at the column's south end over the res\_ pins.
     - make hold-report and the interface slack in make views-4l. Run 37:
       736 hold buffers on 212 port inputs (release 1.4: 1,161 on 218),
       none on res_tready; res_tready keeps +18.4 ps of setup at SS and
       +21.7 ps of hold at FF; port registers within 5.3 ps of their mean;
       the ECO stage swapped nothing.
   * - D4-4
     - The notch shrinks from 126.36 to 119.88 um square, and nothing says
       whether the neighbouring block still fits it; the outline is not in
       the locked limits.
     - medium
     - The derivative's targets set the outline by the plan's formula from
       its own placed area, with the north-east quarter cut out. The die
       area is a goal of the sign-off configuration, for the locked limits
       to take after this release.
     - The sign-off's die-area goal (at most 57,485 um^2) and the
       floorplan check's die and notch items. The notch size against the
       neighbour stays for the integration notes.
   * - D4-5
     - The pin plan is copied from the first routed layout, so its order is
       the pin placer's and not a designed bus order.
     - low
     - Pins are placed by the pin placer within the plan's regions (det\_ on
       the west edge below the detection buffer, res\_ under the column, the
       rest on the south edge, clk at 0.42 S), then committed as
       flow/pin_places_4l.tcl and never moved again.
     - make 4l-pins-check (the final DEF's pins equal the committed file)
       and the floorplan check's pin sides, in CI and make signoff-3.0.
   * - D4-6
     - The tree has figures from the 8-lane runs but no targets of its own;
       a memory that leads its wrapper by less than the macros' 50 ps input
       hold would need hold cells on its inputs in full tiles.
     - low
     - The clock report fails on a port register off its branch or over
       30 ps from the port registers' mean, and prints each memory's lead
       over its wrapper's registers.
     - make clock-report in make signoff-3.0. Run 37 at FF: memories lead
       their wrappers by 36.5 to 47.1 ps, 8 hold buffers on 8 of the 1,546
       memory inputs.
   * - D4-7
     - The coefficient loop leaves the tile and the column: lanes 2 and 3
       (tiles 2 and 3) share broadcast copy 1 and sit 110 to 210 um from
       the reduction tree.
     - low
     - No RTL change: copy 0 feeds lanes 0 and 1 and copy 1 lanes 2 and 3,
       and each leg has a cycle of its own. The plan's text is corrected.
     - The register-file report now also times the loop's wire stages (L0
       lanes to the reduction tree, L1 coefficient to its copies, L2
       copies to the lanes) at both corners. Run 37 at SS: L0 +41.5 ps,
       L1 +417.4 ps, L2 +379.6 ps.

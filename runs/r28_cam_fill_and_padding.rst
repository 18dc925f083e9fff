===========================================================
r28: a taller CAM box, cell padding, and two routing passes
===========================================================

1. Trials
---------

Every trial of this record starts from the floorplan of r27 (commit badf995,
RTL 99c22ab, 73,937 synthesized cells, fixed outline) and runs the flow's own
stage scripts from a git worktree of badf995 with one change each, into a
scratch folder outside the repository: the CAM region, global placement, scan
stitching, repair, the clock tree with its repair, and the routing stage's
global route with every clock rule kept (4 threads). r28c alone went on to a
first detailed routing pass (6 threads). The tree figures are the project's
own clock check (``scripts/clock_tree_check.tcl``, slow corner, placement
parasitics) on each trial's ``4_cts.odb``.

.. list-table::
   :header-rows: 1
   :widths: 8 36 14 14 14 14

   * - Trial
     - Change against badf995
     - Global route overflow (rules dropped)
     - Setup, hold at global route (ps)
     - Tree insertion, skew (ps)
     - First routing pass
   * - r27
     - none (``make signoff`` at 8584ec3, box y 40 to 102 um, 38% filled)
     - 33 on 9 edges (5)
     - -186.5; -26.0 SS, -64.5 FF
     - 445.0, 61.8
     - 97,955 (40 min, 8 threads, 38.3 GB)
   * - r28a
     - one site of padding each side of every cell, in global and detailed
       placement
     - 22 on 11 edges (7)
     - -135.4; -19.2, -45.6
     - 310.4, 41.4
     - not run
   * - r28b
     - routing reserves M2 0.45, M3 0.35, M4 0.30, M5 0.25, M6 0.10 on r27's
       tree
     - stopped after 50 minutes, 16 rules dropped
     - not reached
     - (r27's tree)
     - not run
   * - r28c
     - CAM box y 28 to 114 um (x 12 to 82 um as before), 27% filled
     - 10 on 3 edges (2)
     - -115.5; -4.9, -30.1
     - 316.4, 53.0
     - 83,604 (58 min, 6 threads, 37.2 GB)
   * - r28d
     - r28a and r28c together
     - 19 on 7 edges (3)
     - -129.9; +7.2, -24.2
     - 341.7, 35.3
     - in the sign-off run
   * - r28g
     - r28c's region without the box change, the CAM entries' other fields
       and clock gates added to it, and the tree builder's own clustering
     - not run
     - not run
     - 366.9, 48.7
     - not run

r28b's resource table shows what the reserves cost: M2 keeps 582,437 of its
1,134,369 track units (48.7% taken, with the rails), M3 904,022 of 1,463,102;
with the horizontal layers so reserved the router overflowed and dropped one
clock rule after another, as in r18 to r26, and the run was stopped.

In every trial that reached it, M7 carried 6 to 7% of its capacity and M5
30 to 33%, against 55 to 57% on M3: the vertical wiring stays low and the
limit is horizontal (M2 and M4 at 62 to 64%).

The first pass's violations by layer in r28c (r27 in brackets): M2 31,798
(36,417), M3 19,223 (22,713), M4 18,810 (22,636), M5 3,372, M6 5,056; short
circuits 17,734 (21,456).
Sampled markers (the router's report keeps 10,000 of each type) fell in the
CAM's box from 19,549 to 16,706 and stand at 900 to 1,700 per 20 um square
over the whole west half (x = 20 to 100 um), against 300 to 800 in the east
half between the macro rows. The cause is the west half's wire and pin
density as a whole (10 to 14 signal pins per um2 at 45 to 66% utilization
on r27's routed placement, the two CAMs and the write buffer's 2,104 data
registers), not the CAM's box
alone.

2. The clock tree: what the trials showed
-----------------------------------------

- The tree builder treats the 107 clock gates as macros: ``clk`` gets a macro
  tree to the gates and a register tree (5,239 ungated registers), balanced
  against each other with delay buffers (``CTS-0033``, 35 inserted in r27).
  Every branch is padded to the latest gated subtree.
- The gated subtrees are long where a gate's registers are spread: a snoop
  tracker CAM entry's 48 registers run from x = 33 to 131 um, because its six
  ``row_owner`` registers sit by the owner mux east of the box; the write
  buffer's slot gates clock 526 registers over x = 4 to 106 um and the whole
  height (177 to 203 ps below the gate at SS in r27's tree stage).
- The builder moves each clock gate to the centre of its registers' bounding
  box itself: a gate moved beforehand to its registers' mean position
  (trial r28e) ended where r27's did, with the same tree.
- With the builder's automatic clustering in place of the size and diameter
  set in the settings, r27's placement's latest sink came 49 ps earlier
  (529.4 against 578.5 ps, placement parasitics, trial r28f), but with the
  entry fields in the region as well (r28g) the tree read 366.9 ps against
  316.4 for the taller box alone, so the settings keep their clustering.
- r27's 445.0 ps was not a property of the region: with the taller box, and
  with padding on r27's own box, the same tree settings gave 310 to 342 ps.

3. What was taken
-----------------

Commits 8a971b5 (the taller box), 899aea7 (padding) and 01d53b3 (two routing
passes at 12 threads). Their effect on the whole flow is the sign-off run of
section 4.

4. The sign-off run r28
-----------------------

``make signoff`` at 01d53b3 with ``build/`` holding r27's results: every
stage from the floorplan on was redone, since the settings changed (2 hours
24 minutes to the verdict). Placement, clock tree and global route ran on 8
threads and matched trial r28d (placed WNS -2.1 ps, fresh hold -4.1 and
-15.3 ps, global route 19 on 7 edges, setup -129.9 ps, hold +7.2 and -24.2
ps). The detailed route ran two passes on 12 threads:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Pass
     - Violations
     - Time
     - Memory (peak)
     - Largest classes
   * - 0
     - 87,251
     - 34.3 min
     - 40.3 GB
     - M2 end-of-line keep-out 16,308, M4 7,561, M3 spacing 7,427
   * - 1
     - 34,303
     - 43.7 min
     - 44.4 GB
     - M2 end-of-line keep-out 5,449, M3 spacing 4,715, M4 4,370

The first pass left 4% more than r28c's without padding (83,604): on the
router's own count the padding did not help it. The second pass removed
61%. Of its 31,336 reported markers, 13,048 lie in the CAM's box; the
densest 20 um squares (1,000 to 1,400 each) are at x = 60 to 100 um, y = 40
to 140 um, along the box's east edge and the payload macros, where the
CAM's nets leave eastwards, and at the request tracker's CAM (y = 120 to
140 um). The peak of 44.4 GB leaves 3 GB of the machine's 47: more threads
or a third pass at once would need that memory watched.

Sign-off (``runs/signoff.csv``): SIGNOFF FAIL, 21 passed; failed: rebuilt
(the committed models were r27's; with r28's committed, ``signoff run
--only rebuilt`` passed on r28's build); open: routing, ir, drc, lvs, slack,
clocks, electrical.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - r27
     - r28
   * - router violations after the route
     - 97,955 (one pass)
     - 32,883 (two passes)
   * - DRC items failing, markers beyond a stock block's
     - 28 of 31, 6,741
     - 23 of 26, 3,578
   * - LVS shorts
     - 2,487
     - 1,298
   * - setup at SS, TT, FF (func)
     - -270.8, -20.9 ps, met
     - -257.4 ps (2,237 endpoints), met, met
   * - hold at SS, TT, FF
     - -14.2, -40.6, -70.8 ps
     - met, -6.9 ps (5), -23.5 ps (123)
   * - pins over the slew limit at SS, TT, FF
     - 7,166, 1,092, 491
     - 5,812, 705, 291 (worst 1.19 ns)
   * - clock slew at TT; port skew SS, TT, FF
     - 206.4 ps; 210.5, 179.1, 162.7 ps
     - 219.5 ps (604 pins); 69.3, 59.0, 53.3 ps
   * - own clock check, tree stage (SS; FF)
     - 445.0, 61.8 ps; 258.8, 33.0 ps
     - 341.7, 35.3 ps; 199.7, 21.4 ps (pass)
   * - own clock check, routed and extracted (SS; FF)
     - 797.7, 299.6 ps; 550.8, 237.7 ps
     - 565.2, 139.4 ps; 380.2, 108.8 ps
   * - static drop VDD, VSS; power
     - 3.018%, 3.147%; 72.0 mW
     - 3.031%, 3.154%; 71.4 mW
   * - SLVT share
     - 1.17%
     - 0.88%

The project's checks passed on the final database (scan shift of 16 chains
and 15,271 stages, four-state after reset on the RTL and both netlists, SLVT
0.88%); the trace comparison passed its twelve runs and told the OR-write
build apart (its ``snoop_hit`` verdicts differ, as they should), and the
shape check passed on both netlists and failed on the 256x128 case. The
floorplan check is not part of ``make signoff`` and was not run on r28.

5. Next
-------

- Detailed route: more passes fit a session only if each is shorter; the
  second pass's markers sit along the CAM box's east edge and the payload
  macros' column. Next attempt: the nets that leave the box eastwards (its
  read-out and the fabric's search address) and the gap before the payload
  macros, judged by the second pass's count there.
- Timing and slew: the ECO stage on the routed database, once the route is
  short enough to reroute in place.
- IR: the grid over the macro rows (section 1 of the pending row).

=====================================================================
r32: the detailed route run to its tenth pass, an ECO trial, and the
clock parasitics of the tree stage
=====================================================================

1. What was run
---------------

``make signoff`` at commit 2c9aadb, which moves the detailed router's
settings into a file of their own (``flow/pnr/droute_settings.tcl``), lets
the route run to pass 9 (passes are counted from 0; r31 stopped after pass 1)
and has the router write its database after every pass. The build folder
was a copy of r31's (ad0860f, whose flow inputs up to the global route are
the same as 2c9aadb's). Moving the detailed-route section out of
``route_settings.tcl`` changed that file's content, which the global route
does not read for anything that moved, so r31's global-route database was
kept (its date was set forward by hand) and make redid the detailed route
and everything after it. The detailed route therefore starts from the very
guides of r31, and its first two passes repeat r31's counts exactly.

Detailed route, 12 threads:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22

   * - Pass
     - Kind
     - Violations after it
     - Time (min)
   * - 0
     - every net of every clip
     - 76,585
     - 27.0
   * - 1
     - every net of every clip
     - 25,059
     - 36.9
   * - 2
     - every net of every clip
     - 22,538
     - 33.8
   * - 3
     - clips with violations only
     - 2,767
     - 24.0
   * - 4
     - clips with violations only
     - 690
     - 12.0
   * - 5
     - clips with violations only
     - 361
     - 7.1
   * - 6
     - clips with violations only
     - 232
     - 6.3
   * - 7
     - clips with violations only
     - 187
     - 4.7
   * - 8
     - clips with violations only
     - 184
     - 6.0
   * - 9
     - clips with violations only
     - 162
     - 7.2

The stage took 2 hours 47 minutes (10,013 s with the pin access and the
database writes), with a peak of 43.9 GB in the router (passes 1 and 2) and
44.5 GB in use on the machine. A 16 GB swap file was added to the machine
during pass 1 as a guard against the kernel's out-of-memory kill; it was
never used (0 MB at every reading). The ten pass databases take 1.9 GB.
The final stage took 4 minutes, the views 7, and the sign-off run 27.

The passes that rip up every net (0 to 2) leave the route far from closed;
the marker-driven passes from 3 on take it from 22,538 to 162 in 61
minutes. Of the 162, 132 lie west of x = 87 um, and nearly all in one spot
at x = 84 to 88 um, y = 78 to 84 um, where the second set of M5 straps
begins (die x = 87.7 um, run r31) beside the snoop tracker CAM's box; 17
involve VDD or VSS.

2. Sign-off
-----------

SIGNOFF FAIL, 22 passed; failed ``rebuilt`` (the committed views were r31's;
r32's are committed after the run); open routing, DRC, LVS, slack, clocks,
electrical. The run wrote its figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r31 (two passes)
     - r32 (ten passes)
   * - sign-off routing markers, short circuits
     - 23,892, 4,102
     - 153, 49
   * - DRC items failing, markers beyond a stock block's
     - 20 of 23, 2,364
     - 6 of 9, 572
   * - LVS shorts
     - 1,184
     - 27
   * - setup at SS (func)
     - -200.9 ps (2,004 endpoints)
     - -213.4 ps (2,115 endpoints), met at TT (+8.5) and FF
   * - hold at SS, TT, FF
     - -12.9 ps (4), -22.1 ps (32), -39.3 ps (203)
     - -10.9 ps (4), -24.0 ps (43), -41.0 ps (207)
   * - pins over the slew limit at SS, TT, FF
     - 4,712, 369, 132
     - 5,005, 444, 170
   * - clock slew at TT
     - 180.8 ps (652 pins)
     - 191.2 ps (601 pins)
   * - port skew at SS, TT, FF (limit 55.6 ps)
     - 78.0, 64.2, 55.7 ps
     - 77.3, 63.3, 55.6 ps (1 register at FF)
   * - static drop VDD, VSS
     - 2.375%, 2.442%
     - 2.442% worst (pass)
   * - wire length, vias
     - 1,458,736 um (router)
     - 1,462,745 um, 1,546,767

Of the 572 DRC markers beyond a stock block's, 456 are M6.W.2 (M6 wider
than 0.64 um across the strap) and 97 V7.M7.EN.1 (V7 enclosure by M7);
both are the power grid's, the M6 landings of the M5-to-M8 stacks across
the 1.6 um M8 straps and the V7 cuts of the same stacks along a few strap
rows, and both counts are the same in r31 (458 and 97). The other 19 lie in
the routing spot above. The 27 LVS shorts are the route's 49 short
circuits.

The project's own checks (scan shift, four-state, SLVT share), the trace
comparison and both shape checks passed in the run.

3. The project's clock check on r32
-----------------------------------

``make clock-check`` on the final database with each corner's SPEF:
insertion 576.2 ps and skew 154.6 ps at SS, 392.7 ps and 126.9 ps at FF
(limits 350 ps and 80 ps). r28's routed figures were 565.2/139.4 and
380.2/108.8 ps.

4. Clock wires missing at the tree stage (diagnosis)
----------------------------------------------------

The tree stage had read 341.7 ps of insertion and 35.3 ps of skew at SS
(r28), within both limits, and the routed design reads 576 and 155 ps. The
clock path of one register (``u_snoop.u_queue.g_slot[1].slot[16]_reg``,
the capture end of the worst hold miss) was reported on r32's tree-stage
database and on its final database with SPEF. At the tree stage the trunk
nets carried only their pin loads: ``delaynet_9_clk`` read 5.0 fF against
47.7 fF routed, although its pins span 182 um (half-perimeter) and its
routed wire is 203 um, so the net was not detoured; the same sink's arrival
was 324.5 ps at the tree stage and 550.3 ps routed.

The cause is the order of three lines. The stages after the tree
(``cts_repair.tcl``, ``cts_hold.tcl``, ``cts_report.tcl``), the timing at
global route (``route_global.tcl``) and the project's clock check without
SPEF (``scripts/clock_tree_check.tcl``) estimated the parasitics while the
clocks were still ideal, and only then read the constraints again with
propagated clocks. OpenROAD leaves the wires of ideal clock nets out of
the estimate, so every clock arrival at those stages was taken without
clock wires. With the estimate made after the constraints, the same
tree-stage database of r32 reads 497.3 ps at that sink, and the clock check
reads 548.0 ps of insertion and 115.1 ps of skew at SS, 366.9 ps and 92.6 ps
at FF: the tree was never within either limit, and the earlier tree-stage
figures (r26 to r28) measured a clock without wires. The same error fed the
hold repair of the tree stage, which is why hold misses reappear after the
route on shift paths between the register tree and the gated branches
(section 2), and it is the "up to 80 ps of hold" between the repair session
and a fresh one noted in ``cts_report.tcl``.

The order is fixed in the five scripts in commit d38f15a; trial r33a
(section 6) shows the tree stage and global route with it.

5. ECO trial on r32's routed database (r32e)
--------------------------------------------

``flow/pnr/eco.tcl`` as committed, on a copy of r32's ``5_2_route.odb``, 4
threads, beside the sign-off run:

- extracted: setup -213.4 ps at SS, hold -41.0 ps at FF, 5,005 pins over
  the slew limit (the sign-off run read the same three figures);
- after ``repair_design``, setup and hold repair, with the changed nets
  estimated: setup -46.4 ps at SS, hold -17.3 ps at FF, 382 pins over the
  slew limit; 3,169 cells new, resized or moved, 1,853 new nets, wires of
  4,283 nets removed (13 minutes);
- the stage's whole global route made new guides for every net, and the
  detailed router then treated the routed nets as incremental: its first
  pass visits every clip, and had done 10% after 12.6 minutes at 26 GB.
  At that rate its first three passes would take about six hours on 4
  threads, so the trial was stopped.

The repair itself works on the routed design; what does not fit is the
reroute. Next: keep the guides of the nets that the repair did not touch
(no whole global route), or route only the changed nets with the others
held, and give the stage the router's 12 threads.

6. Trials after the run
-----------------------

r33a: the order fix of section 4 (commit d38f15a), made from r32's placement
(the same netlist, placement and tree-builder run) through the tree's repair,
its hold repair and the global route, 8 threads, in a build folder of its
own.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r31/r32 (clock wires left out)
     - r33a (clock wires estimated)
   * - hold before the tree's repair, SS and FF (TNS)
     - -80.3 ps (-6.3 ns), -61.4 ps (-13.3 ns)
     - -93.4 ps (-75.7 ns), -75.4 ps (-118.3 ns)
   * - buffers ahead of the clock gates; ungated registers' arrival (SS)
     - 163; 292.8 to 334.8 ps
     - 56; 432.9 to 480.7 ps
   * - after the tree stage: setup SS, hold SS and FF
     - hold -6.4 and -17.0 ps (fresh session, no clock wires)
     - setup -0.2 ps, hold +17.7 and +8.3 ps
   * - hold buffers, clock cells at the tree stage
     - 6,711, 1,409
     - 6,114, 1,302
   * - global route: overflowed edges, clock rules dropped
     - 11 (total 15), 1
     - 4, 0 (231 trunk nets keep theirs)
   * - timing at global route: setup SS, hold FF
     - -128.7 ps, -38.1 ps (no clock wires)
     - -154.3 ps, -37.1 ps

The repair now sees the real skew and needs fewer hold buffers. Hold still
falls by about 45 ps at FF between the tree stage and the global route;
that and setup are for the repair after the route. r33a was not routed in
detail.

r33b and r33c: the M6.W.2 markers of section 2. A scratch rebuild of the
grid on r32's placed database (the flow's own ``power.tcl`` with the settings
changed) listed the M6 boxes of every supply via: under the 1.6 um core M8
straps 1,680 stacks land on M6 1.536 um tall, under the 0.8 um macro straps
768 land 0.756 um tall, both over the deck's 0.64 um. With every M8 strap at
0.6 um all 4,352 landings are 0.6 um tall. The placed IR estimate (``make
ir-estimate``'s analysis on the rebuilt grid):

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - M8 straps (core; filter macros)
     - VDD
     - VSS
   * - 1.6 um at 10.8 um; 0.8 um at 5.4 um (r32)
     - 2.27%
     - 1.83%
   * - 0.6 um at 5.4 um; 0.6 um at 5.4 um
     - 2.44%
     - 1.96%
   * - 0.6 um at 3.6 um; 0.6 um at 3.6 um (r33b)
     - 2.22%
     - 1.69%
   * - 0.6 um at 3.6 um; 0.6 um at 5.4 um (r33c)
     - 2.25%
     - 1.73%

r33c's straps are in the flow from the commit after d38f15a. Their DRC
and routed drop have not been run: the next whole run shows both.

r33d: the timing repair at global route (``route_repair_timing`` 1), on
r33a's tree, with r33a's flow otherwise, 12 threads. The repair and its
incremental global route finished (no GRT-0232); the route ended with 0
overflowed edges and every clock rule kept. At global route setup went from
-154.3 ps to -24.5 ps at SS (TNS -25.6 ns to -0.29 ns), and hold from -6.9
and -37.1 ps to +24.1 and +6.6 ps at SS and FF (77 buffers inserted, 1,279
cells resized, 1 hold buffer). The stage took 16 minutes. The repair is
switched on in the flow from the commit after 40ee4c9. r33d was not routed
in detail.

7. Not run or not checked
-------------------------

- The floorplan check and the crossing table were not run on r32.
- The ECO's reroute did not finish, so its figures above are estimates on
  the changed nets, not sign-off figures.
- The routing spot at x = 84 to 88 um was located from the router's
  report; its cause (the M5 strap sets' boundary beside the CAM box) is an
  inference from where it lies, not yet tested.

=====================================================================================
r36: make signoff with split clock gates and the ECO on extracted references
=====================================================================================

1. What was run
---------------

Run r36 is ``make signoff THREADS=12`` from an empty build folder, started at
10:34 with the checkout at commit 66bc31d, which carries the clock gates split
by their registers' placement (e9ac7c6) and the ECO swaps made on the routed
database (32d50f8). At 10:58, while the run was in its clock-tree stage,
commit 1b5af36 changed ``flow/pnr/eco.tcl`` and ``flow/pnr/eco_settings.tcl``
and nothing else (section 3); make read them when it reached the ECO stage
after the detailed route. Every file that an earlier stage read is the same at
66bc31d and at 1b5af36, so r36 is the run of 1b5af36 from an empty build
folder. The make ran under /usr/bin/time with a memory log every minute.
Trial r36a (section 5) ran the tree's repair and the global route of a flow
change on r36's tree, in a worktree.

Stage times (seconds, from the flow's own timing files):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage
     - r34
     - r36
     - Note on r36
   * - Floorplan to placement
     - 415
     - 420
     - 3_3_place 224 s
   * - Clock gates split, tree, repair
     - 468
     - 538
     - 4_4_repair 415 s
   * - Global route with repair
     - 707
     - 540
     -
   * - Detailed route, 12 threads
     - 10,587
     - 16,139
     - peak 46.3 GB in the router's report, 46.6 GB resident
   * - ECO and its swaps on the routed database
     - 342 (r35)
     - 430
     - 4,226 swaps
   * - Final, GDS, views
     - 645
     - 782
     -

The detailed route ran its ten passes with more violations after each than
r34's, and each of the first three passes took about half as long again:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22

   * - Pass
     - r34, after the pass
     - r36, after the pass
     - r36 time (min)
   * - 0
     - 69,994
     - 78,894
     - 37.3
   * - 1
     - 23,304
     - 26,725
     - 60.5
   * - 2
     - 20,513
     - 24,003
     - 60.8
   * - 3
     - 2,179
     - 2,746
     - 41.9
   * - 4
     - 401
     - 652
     - 16.2
   * - 5
     - 143
     - 363
     - 11.8
   * - 6
     - 67
     - 251
     - 9.4
   * - 7
     - 32
     - 195
     - 8.6
   * - 8
     - 25
     - 165
     - 8.5
   * - 9
     - 25
     - 154
     - 11.9

The router's memory peaked at 46.3 GB of the machine's 47.2 GB (r34: 43.0
GB); a 16 GB swap file was on and stayed unused.

2. Results of r36
-----------------

The flow's own lines::

    clock_gate_split: 107 of 107 clock gates split, 710 copies added
    cts: 3064 clock tree cells
    cts: before repair: slow setup -683.4 ps (TNS -169755.2), hold -57.7 ps (TNS -62363.6); fast setup 11.1 ps (TNS 0.0), hold -55.6 ps (TNS -111917.6)
    cts: 452 buffers ahead of 819 clock gates, ungated registers 433.3 to 472.4 ps
    cts: fresh slow hold 11.0 ps (TNS 0.0)
    cts: fresh fast hold 3.9 ps (TNS 0.0)
    route: clock rule kept on 1650 trunk nets, dropped from 0
    route: 2 overflowed edges at global route
    route: global route: slow setup -106.4 ps (TNS -22779.4), hold -2.1 ps (TNS -5.7); fast setup 169.0 ps (TNS 0.0), hold -27.8 ps (TNS -7123.0)
    route: 0 overflowed edges after repair
    route: after repair: slow setup -10.9 ps (TNS -191.2), hold 3.5 ps (TNS 0.0); fast setup 162.6 ps (TNS 0.0), hold -1.1 ps (TNS -1.1)
    route: 154 router violations, 0 antenna violations, 0 unrouted nets
    eco: routed: slow setup -165.1 ps (TNS -69388.2), hold 21.0 ps (TNS 0.0); fast setup 99.9 ps (TNS 0.0), hold 4.6 ps (TNS 0.0); pins over slew 6074, over capacitance 2
    eco: slew round 0, 5584 pins listed (0 not found), 483 swaps: slow setup -117.9 ps ...; pins over slew 3483, over capacitance 2
    eco: flavour swaps: L to SL 4117, R to L 93, R to SL 15, L to R 1
    eco: 4226 flavour swaps made on the routed database, 9547588 wire shapes unchanged
    finish: slow setup -117.9 ps (TNS -13819.3), hold 21.0 ps (TNS 0.0); fast setup 102.5 ps (TNS 0.0), hold 4.8 ps (TNS 0.0)

The clock of the routed and extracted design, as the timing-model sessions
measure it over the 15,223 clk sinks:

.. list-table::
   :header-rows: 1
   :widths: 20 27 27 26

   * - Corner
     - clk insertion (ps)
     - clk skew, r36 (ps)
     - r34 (ps, own clock check)
   * - SS
     - 386.2 to 456.9
     - 70.7
     - 558.5, 138.9
   * - TT
     - 299.9 to 363.8
     - 63.9
     -
   * - FF
     - 251.4 to 311.7
     - 60.3
     - 378.1, 108.8

The make took 6 hours 31 minutes under /usr/bin/time (r34: 4 h 31 min), two
hours more in the detailed route alone, so the whole run no longer fits the
first six hours of a session with the rest of its work. The sign-off run ended
``SIGNOFF FAIL cxlha (not signed off): 22 passed; failed: clocks, rebuilt;
open: routing, drc, lvs, slack, electrical``. ``clocks`` failed only because
its pending row had nothing left to cover: every clock item passed, and the
row is removed. ``rebuilt`` failed because the committed timing models were
r34's; r36's are now committed. Against r34:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - r34
     - r36
   * - Sign-off routing markers (shorts)
     - 25 (7)
     - 154 router violations; 31 shorts
   * - DRC markers beyond a stock block's
     - 2 (M4.AUX.3)
     - 4 (M4.S.2 2, M6.S.1 2), in the route's spot
   * - LVS shorts
     - 3
     - 22
   * - Setup at SS (endpoints)
     - -165.9 ps (1,244); -89.0 ps after r35's ECO
     - -117.9 ps (457, 13.59 ns in all), met at TT and FF
   * - Hold in func at SS, TT, FF
     - -11.7, -14.6, -20.5 ps
     - 21.0, 15.1, 4.8 ps (met)
   * - Hold in shift at SS, TT, FF
     - -12.3 ps at SS (rst_n)
     - -27.2, -28.4, -29.9 ps (rst_n into ``u_rst_sync.meta_reg``, 1 to 2 endpoints)
   * - Pins over slew at SS, TT, FF
     - 4,456, 381, 183
     - 3,473, 1,431, 1,280 (worst 2.2 ns at the write-data output gates' SE pins)
   * - Clock slew at TT
     - 162.2 ps (557 pins)
     - 58.3 ps, 0 of 15,281 pins over 60 ps
   * - clk port-register skew at SS
     - 58.1 ps (1 register over 55.6 ps)
     - 44.3 ps, 0 of 6,824 over
   * - Static IR drop, VDD and VSS
     - 2.374%, 2.189%
     - 2.396%, 2.211%
   * - Power on the workload at TT
     - 71.1 mW
     - 76.85 mW

The split gates did what trial r34a said they would: clock slew and port
skew are met and the routed skew is within 80 ps at SS and FF. Insertion at
SS is still 106.9 ps over 350 ps. The cost is the route: the placement took
710 gate copies, 3,064 clock cells and 5,811 hold buffers, the router's
memory rose by 3.3 GB and its time by 93 minutes, and the spot east of the
CAM box, which had 2 of r34's violations, now has 145.

The shift-mode hold miss on ``rst_n`` is a path that the flow does not
time: its constraints hold ``rst_n`` false for hold outside shift, and the
flow has no shift-mode session. Neither the ECO nor any repair saw it.

3. The ECO reads its constraints after extraction (1b5af36)
-----------------------------------------------------------

The port budgets take their reference register from the clock arrivals at
the moment the constraints are read (``at_mean_arrival``). ``eco.tcl`` read
them before any wire was in, so the reference was a register nearest the
mean of arrivals without wires, and on r34's route the ECO saw -0.4 ps of
hold at FF where sign-off saw -20.5 ps on the same paths. Read after the
extracted parasitics, the same route read -21.1 ps at FF and -11.4 ps at SS
(sign-off: -20.5 and -11.7), and its hold rounds acted (15 swaps, FF TNS
-163.2 to -96.9 ps). Hold is repaired to 5 ps, since a session with both
corners takes one reference register where sign-off takes one per corner.

New slew rounds move the driver of each net over its slew or capacitance
limit to the next faster flavour while hold keeps its margin. On r34's route
(trial, 4 threads, 7 min 6 s, 5.2 GB) they took the pins over slew at SS from
4,065 to 2,088 with 485 swaps; in r36 from 5,582 to 3,473 with 492. The
second round finds few drivers left: the rest are SLVT already or would
break hold, and need a size or a buffer.

In r36 the flow's hold at the routed stage was met (21.0 ps at SS, 4.6 ps at
FF) before any swap: with the gates split, the snoop queue's registers are no
longer clocked late against the port budgets' reference.

4. Where the route fails
------------------------

145 of the 154 router violations lie in one spot, x = 83.2 to 88.3 um and
y = 70.2 to 84.0 um: on M3 (58), M2 (45), M4 (21), M6 (14), and 27 of all 154
involve a supply net. The spot is the west end of the 17.8 um channel between
the two payload macros (x = 87.21 to 101.84 um; the snoop payload at y = 62.64
to 68.64 um, the tracker payload at y = 86.40 to 92.40 um), just east of the
snoop CAM's box (x = 12 to 82 um), where the nets leaving the box rise to M6
and where the core's M5 straps at x = 84.97 um and the first of the eastern
set at x = 87.67 um land on the rails through stacks with M3 and M4 pads.
r34's 25 violations lay at the same two strap columns (x = 85 to 88 um) and
beside the filter macros. The split gates brought 710 gate copies, 3,064
clock cells (1,221 in r34) and 5,811 hold buffers into the placement, and
the router met the spot with more cells around it.

The worst setup path at SS runs from ``u_snoop.read_index`` through nine
SLVT cells, two of them BUFx2 driving for 110 and 140 ps, into
``fab_wdat_addr``, which is clocked behind a write-data output gate; the
launch comes through the builder's five delay buffers ahead of the register
tree (135 ps). Global route read -10.9 ps after repair, the extracted route
-165.1 ps: the estimate at global route is far from the extracted wires, and
the 1,666 pins over slew at global route (trial r36a) against 6,074 once
routed say the same.

5. Trial r36a: the constraints over the estimate in the earlier stages
----------------------------------------------------------------------

The ECO's fix (section 3) has a counterpart in the stages before routing:
the tree's repair, its hold stage and the global route read the constraints
before estimating the wires, so their reference register was measured
without wires too. A flow change (``read_timed_constraints`` in
``setup.tcl``: propagate the clocks, estimate, read the constraints,
estimate again; the final stage reading them after extraction; and
``repair_design`` with 20% slew and 10% capacitance margin ahead of the
timing repair at global route) was tried from r36's tree at 3 threads in a
worktree:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Line
     - r36
     - trial r36a
   * - Tree stage before repair, SS setup
     - -683.4 ps
     - -683.4 ps (TNS -167,636 against -169,755 ns)
   * - Tree stage, fresh hold at SS and FF
     - 11.0, 3.9 ps
     - 11.0, 3.9 ps
   * - Global route, overflowed edges
     - 2
     - 14
   * - Global route, SS setup and FF hold
     - -106.4 ps, -27.8 ps
     - -94.3 ps, -15.3 ps
   * - Pins over slew at global route
     - not counted
     - 1,666 (771 found by repair_design, which inserted 1,441 buffers on
       711 nets and resized 112 cells)

The stage then stopped in the timing repair's incremental route with
``[ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (346,
121) usage=65535 limit=3400``, a usage of 65,535 that reads as a counter
gone below zero. The change is therefore not committed; the tree-stage
figures show that it changes little there, since r36's split tree already
puts the reference near every corner's mean. The global route's 14
overflowed edges against 2 come from the same placement, and only the
reading order differs before the repair; that was not traced further.

6. Not run or not checked
-------------------------

- r36's route was not repaired; the routing, DRC and LVS figures are those
  of a route with 154 violations.
- The project's clock check (``make clock-check``) was not run on r36; the
  clock figures of section 2 are the timing-model sessions' own lines, and
  the sign-off clocks check passed.
- Trial r36a stopped at global route (GRT-0229); its change was not taken
  further.
- No clean-clone CI run was made of the commits of this session.

==========================================================
r25 and r26: one reserve over the core, and an ECO stage
==========================================================

1. Region adjustments and the router's resource table
------------------------------------------------------

From r18 to r24 the global route kept no reserve on M2, M4 and M6 in a band
west of the payload macros and set region adjustments on M2, M3 and M4
outside it. The router's resource table of r24 shows that those region
adjustments gave M3 seven times its tracks, so the overflow figures of r18 to
r24 rest on a layer that the detailed router never had.

Trial r25a ran the routing stage's global route (5 extra iterations, 4
threads, no repair) on r24's clock-tree database with one adjustment per layer
over the whole core and no region adjustment: M2 0.30, M3 0.15, M4 0.10, M5
0.20, M6 0.0 and M7 0.20, the band's outer values. The table compares it with
r24's committed global route.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r24 (band and regions)
     - r25a (one reserve)
   * - M3 resource in the router's table
     - 8,724,868
     - 1,187,166
   * - Total resource, demand
     - 13,174,002, 2,643,895
     - 5,460,913, 2,700,363
   * - Overflowed edges, total overflow
     - 1,850, 2,714
     - 2,150, 3,122
   * - Overflow on M2, M4, M6
     - 290, 668, 1,745
     - 420, 703, 1,980
   * - Usage of M2, M4, M6
     - 63%, 61%, 52%
     - 66%, 65%, 55%
   * - Global-route wire
     - 1,748,843 um
     - 1,795,413 um
   * - Slow setup (TNS), hold; fast hold
     - -163.9 ps (-48.4 ns), -27.8 ps; -43.4 ps
     - -215.7 ps (-78.6 ns), -52.5 ps; -83.6 ps

Only 15% more overflow is left once the inflated M3 is gone, so commit f505b3d
replaces the band and the regions with the one reserve of r25a. The overflow,
summed in 20 um squares by ``make overflow-map``, still gathers at the south
west filter macro (x = 119 to 136 um, y = 2 to 44 um) and west of it.

::

     y\x     40    60    80   100   120   140   160   180   200
     140      4    51    63    21    80    25    14     0     6
     120      4    58   105    30    67    60    13     1     0
     100      5    59   114    22    76    77    33     0     0
      80      1    35   105    18    59    77    66     0     0
      60      0     4    76    41    99    62    80     0     0
      40      1     2    20    73   198    98    66     0     0
      20      0     3    12   103   263    90    24     0     0
       0      0     1     5    80   296    36    20     1     0

The overflowed edges in x = 100 to 140 um, y = 0 to 60 um carry 1,688
distinct nets. By the units of their pins they are the snoop engine's own
nets (766), the write and read data (206 and 193), the filter's own (154),
filter to snoop engine (151) and snoop engine to request tracker (45); 92
names were not found in the database. Most run from x = 40 to 120 um to x =
120 to 200 um. The snoop engine's logic spreads from x = 34 to 192 um (10th to
90th percentile) across the south half, so its own nets cross the south
macro row, where only M6 runs east and west. This is the cause that the next
floorplan attempt has to change.

2. ECO stage on r24's routed database (r25)
-------------------------------------------

Commit b62f84c adds ``make eco`` (``flow/pnr/eco.tcl``) between the detailed
route and the final stage. It extracts the routed database, repairs slew and
capacitance, then setup and hold, legalizes only the new, resized and moved
cells (every other cell is locked around the placer), removes the wires of
each net whose pins, cells or places changed, and routes again. Run r25 ran it
on r24's routed database (8 threads). Its first timing line matched the
sign-off run of r24 to the tenth of a picosecond.

::

   eco: routed: slow setup -371.3 ps (TNS -255155.9), hold -26.2 ps (TNS -97.7); fast setup 72.3 ps (TNS 0.0), hold -55.3 ps (TNS -3107.4); pins over slew 6903, over capacitance 14
   eco: repaired, changed nets estimated: slow setup -108.0 ps (TNS -9271.3), hold 26.6 ps (TNS 0.0); fast setup 110.2 ps (TNS 0.0), hold -1.6 ps (TNS -1.6); pins over slew 1334, over capacitance 4
   eco: 4164 cells new, resized or moved, 2053 new nets, wires of 6380 nets removed

Slew repair inserted 1,237 buffers on 1,072 nets and resized 220 cells, setup
repair resized 2,803 cells (2,000 of them to a faster threshold voltage) and
cloned 26, and hold repair inserted 790 buffers. The largest move in
legalization was 9.7 um. The repaired figures use estimates for the changed
nets, because their wires are gone.

The incremental global route (``global_route -end_incremental``) then ran
for 22 minutes without a line of output, with the router's default of 50
extra iterations, and was stopped. A trial on the same database with the
stage's five extra iterations (4 threads) was stopped after 15 minutes in the
same state. The stage now makes the guides
with a whole global route after the repair (commit bd6344b). On r24's
repaired database that took 10 minutes and reported 3,978 overflowed edges,
since the repair buffers add to the crowded squares. The detailed route of
r25 was not run, so that the machine's memory was left to run r26.

3. make signoff at d60b06e (r26)
--------------------------------

r26 ran the committed flow in a clean clone from an empty build folder:
``make global-route THREADS=4`` at 7dd5e22 with the routing settings of
f505b3d, then ``make signoff THREADS=8``. The ECO stage was part of the final
stage's inputs at bd6344b. Its repair on r26's routed database gave results
like r25's, but its detailed route reported pins without access points and was
then killed by the kernel at 49 GB, the machine having 47 GB.

::

   eco: routed: slow setup -498.4 ps (TNS -302611.4), hold -82.4 ps (TNS -4302.6); fast setup 48.7 ps (TNS 0.0), hold -101.3 ps (TNS -28352.8); pins over slew 7648, over capacitance 14
   eco: repaired, changed nets estimated: slow setup -100.0 ps (TNS -15212.8), hold -21.9 ps (TNS -547.4); fast setup 107.4 ps (TNS 0.0), hold -39.4 ps (TNS -5295.5); pins over slew 1603, over capacitance 4
   eco: 4618 cells new, resized or moved, 2868 new nets, wires of 6160 nets removed
   [ERROR DRT-1231] Pin ahb_hrdata\[26\]_reg/D does not have access point
   Out of memory: Killed process 9463 (openroad.bin) total-vm:50092536kB, anon-rss:48968664kB

Commit d60b06e therefore takes the ECO stage out of the final stage's inputs,
and the run went on from the detailed route. Every stage up to the detailed
route has the same inputs at d60b06e as at f505b3d, and the pre-route stages
gave the same netlist, tree and clock check as r24 (87,572 cells after the
tree, clk 308.4 ps and 45.9 ps at SS).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r24 (band and regions)
     - r26 (one reserve)
   * - Global route: overflowed edges, total
     - 1,850, 2,714
     - 2,126, 3,056
   * - At global route: slow setup, hold; fast hold
     - -163.9 ps, -27.8 ps; -43.4 ps
     - -292.5 ps, -51.0 ps; -88.1 ps
   * - Detailed route, first pass: violations, time, peak memory
     - 123,562, 42 min, 38.5 GB
     - 131,206, 48 min, 39.0 GB
   * - M2 shorts and end-of-line keep-outs
     - 13,256 and 22,056
     - 8,450 and 18,621
   * - M6 and M7 shorts and end-of-line keep-outs
     - 4,963 and 2,130
     - 8,204 and 6,858
   * - Final database: slow setup (TNS), hold; fast hold
     - -371.3 ps (-255.2 ns), -26.2 ps; -55.3 ps
     - -498.4 ps (-302.6 ns), -82.4 ps; -101.3 ps
   * - Pins over the slew limit at SS (ECO stage's count)
     - 6,903
     - 7,648
   * - clk insertion and skew, routed and extracted, SS and FF
     - 586.4 and 147.6 ps, 411.1 and 124.5 ps
     - 664.4 and 233.9 ps, 480.6 and 201.4 ps

With a reserve on M2 and M4 everywhere, the first pass leaves fewer
violations on M2 but many more on M6 and M7, where M6 now keeps no reserve
and takes the horizontal wires that M2 and M4 no longer give, and the count
rises by 6%. The longer detours cost 127 ps of setup and widen the clock
skew. Neither route is near closure, so the committed settings keep one
reserve over the core, as the closure work requires, and the overflow at the
south-west macro (section 1) remains the cause to remove.

The project's checks passed on r26's final database: scan shift (16 chains,
15,271 stages), four-state after reset and SLVT share (1.40%). The trace
comparison passed its twelve runs.

The recorded sign-off run ended as below, with 22 checks passed, among them
the RTL comparison, gate-level simulation, power (71.1 mW) and IR drop (2.969%
on VDD and 2.986% on VSS). The rebuilt check failed only because the committed
timing models were r24's. They were replaced by r26's in commit 91020ee, and
``signoff run --only rebuilt`` then passed on r26's build.

::

   SIGNOFF FAIL cxlha (not signed off): 22 passed; failed: rebuilt; open: routing, drc, lvs, slack, clocks, electrical

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Check
     - r24
     - r26
   * - routing
     - 98,432 rule violations
     - 104,016 rule violations, 23,632 shorts
   * - drc
     - 26 of 29 items, 7,456 markers
     - 27 of 30 items, 8,267 markers
   * - lvs
     - 2,073 shorts
     - 2,182 shorts
   * - slack
     - setup -371.3 ps SS, -39.4 ps TT; hold -26.2, -38.2, -55.3 ps
     - setup -498.4 ps SS, -42.0 ps TT; hold -82.4, -94.2, -101.3 ps
   * - electrical
     - 6,903, 1,766, 968 pins over slew at SS, TT, FF
     - 7,648, 2,152, 1,170 pins over slew at SS, TT, FF
   * - clocks
     - clock slew 241.4 ps at TT, port skew 80.7 ps at SS
     - clock slew 345.5 ps at TT, port skew 118.3 ps at SS

The DRC figures come from the 85 windows of 425 that the deck sampled in
each run. From the first line of the detailed route to the verdict, r26 took
3 h 20 min, 48 min of it in the detailed route, 44 min in the ECO stage
that was stopped, and about 40 min in the trace comparison's three builds.

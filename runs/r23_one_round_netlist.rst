===================================================
r23: one-round netlist, balanced gates, first route
===================================================

1. Run
------

r23 is the first run of the one-round synthesis (commit bf2f547) with the
fixed outline (7f5566a) and the new gate balancing of the clock tree stage
(56b7114), RTL 99c22ab. It started from an empty build folder on commit
2849788 and ran ``make build/pnr/5_1_groute.odb THREADS=8``. A clean clone of
the same commit, with a copy of that build folder, then ran ``make signoff
THREADS=8``: the detailed route with the committed routing settings (first
pass only), fill, GDS, views, the project's checks, the required results and
the recorded sign-off run. The clone was brought to 07eb3a1 (bench changes
only, no input of a flow stage) before its sign-off run started.

2. Results
----------

The table compares r23 with r21, the last run of the two-round synthesis.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r21
     - r23
   * - Synthesized standard cells (synthesis summary)
     - 82,309
     - 73,673
   * - Placed WNS, TNS (placement parasitics)
     - -20.6 ps, -187.1 ps
     - -75.9 ps, -93.9 ps
   * - After the tree: slow setup (TNS)
     - -39.4 ps (-2.29 ns)
     - -38.3 ps (-1.56 ns)
   * - Clock-tree, gate-balance and hold buffers
     - 1,330 and 5,016
     - 1,243, 226 and 5,813
   * - Standard cells after the tree
     - 96,819
     - 88,832
   * - clk insertion and skew at SS (clock check)
     - 335.8 ps, 103.9 ps
     - 349.9 ps, 40.2 ps
   * - clk insertion and skew at FF (clock check)
     - 201.3 ps, 67.7 ps
     - 207.2 ps, 25.4 ps
   * - Global route: overflowed edges, total overflow
     - 1,760, 2,942
     - 2,629, 4,950
   * - At global route: slow setup (TNS), hold; fast hold
     - -220.1 ps (-57.5 ns), -73.2 ps; -80.5 ps
     - -197.1 ps (-82.8 ns), -24.8 ps; -81.2 ps

The gate balancing now adds as many delay buffers ahead of an early clock
gate as its gap holds whole steps (226 ahead of 111 gates). The ungated
registers' arrivals at SS spread from 309.7 to 334.3 ps, and the skew over
every sink fell from 103.9 to 40.2 ps at SS, which closes the tree-stage skew
of r21. The insertion at SS (349.9 ps) is 0.1 ps under its limit.

3. Crossing table
-----------------

The table below is ``make crossing-table`` on r23's placed database, with
r21's totals from the r22 record beside it.

.. list-table::
   :header-rows: 1
   :widths: 8 10 10 72

   * - x (um)
     - r21
     - r23
     - Largest pairs in r23
   * - 40
     - 5,496
     - 3,713
     - snoop 1,044, tracker 1,006, read 549, write 533
   * - 60
     - 6,322
     - 5,067
     - snoop 1,703, tracker 1,390, read 555, write 518
   * - 80
     - 6,358
     - 5,518
     - snoop 1,972, tracker 1,495, read 554, write 538
   * - 100
     - 5,599
     - 5,040
     - snoop 1,908, tracker 1,137, read 527, write 526
   * - 120
     - 3,969
     - 4,356
     - snoop 1,870, read 532, write 521, filter 450
   * - 140
     - not listed
     - 4,295
     - snoop 1,665, filter 711, read 531, write 514
   * - 160
     - 2,726
     - 3,331
     - snoop 1,326, read 531, write 521, filter 345
   * - 200
     - 1,808
     - 2,672
     - filter 880, read 532, write 523, snoop 313

The peak fell from 6,470 to 5,518 nets, but the snoop engine's own nets now
reach further east: 1,870 cross x = 120 um against 1,602 in r21. The filter
macros stand at x = 119 to 214 um in rows at the top and bottom of the core,
so that from x = 119 um eastward the horizontal layers M2 and M4 have only
the 74 um between the rows, and M6 alone crosses the macros.

4. Congestion
-------------

The overflow of the global route, summed in 20 um squares from the router's
congestion report, lies between x = 100 and 160 um at every height, 808 units
in the square over bank 0's first macro alone. M6 carries 3,504 of the 4,950
units, M4 996 and M2 421. The vertical layers are lightly used (M5 41%, M7
9%).

::

     y\x    100   120   140
     140    171   808    20
     120    196   577    62
     100    252   619    87
      80    114   401    60
      60     81   333    52
      40     90   323    68
      20    100   239    33
       0     51   173     6

Of the nets from the snoop engine that cross x = 130 um, the address
registers of its CAM rows feed 619, the ``busy`` bits 280 and ``own_line``
274. The CAM rows are spread from x = 43 to 188 um (10th to 90th percentile of
the snoop engine's cells), so the compare logic of the eastern rows pulls the
row registers' wires across the macro column.

The committed routing settings give the band x = 34 to 86 um no reserve on
M2 to M4 and the rest of the core a reserve, set from r18's congestion. In
r23 the overflow has moved into the reserved part, and the router's region
adjustments again inflate M3's reported capacity (8,724,868 derated against
1,463,102 original resources), which is ruled out for the final route.

5. Worst path at global route
-----------------------------

The worst setup path at SS runs from ``request_search_addr[3]_reg`` through
eight buffers (540 ps) to the XOR of a tracker CAM row and on to
``request_snoop_conflict_reg``. The launching register's clock arrives at
481.4 ps, 67 ps after the capturing register's (414.2 ps). The register
drives the 48 rows of the tracker CAM and the 32 of the snoop CAM.

6. Detailed route
-----------------

The detailed route (committed settings, first pass only, 8 threads) took 51
minutes and peaked at 38.8 GB. The router counted 126,624 violations after its
first pass (DRT-0199), against 223,228 in r18, with no unrouted net and no
antenna violation. The largest classes are M2 end-of-line keep-out (22,434),
M2 shorts (13,244), M4 end-of-line keep-out (11,359), M4 shorts (8,259) and M3
spacing (7,478). The route stage printed 56,749, the markers in its report
file, which keeps at most 10,000 of each type. The stage now prints the
router's own count (``detailed_route_num_drvs``). In the report's markers the
violations lie between x = 40 and 140 um, most densely from x = 60 to 100 um,
the band that global route left without a reserve, and in the column over the
first macro pair.

After fill the final database reads slow setup -448.5 ps (TNS -377.6 ns) and
hold -42.1 ps, fast hold -112.0 ps, with global-route parasitics on the
detoured wires. The routed tree reads clk insertion 326.9 to 552.8 ps at TT
(skew 225.8 ps) in the timing model session, against the tree stage's 40.2 ps
at SS.

The recorded sign-off run of this database was stopped after 25 minutes by
the run's own memory watch, which gives way to r24's detailed route when less
than 3 GB remain free. Its checks that had ended passed (size, placement,
structure, grid, crossings, bench, design, equiv), rebuilt failed because
the committed views are r18's, and lock was not applicable because the clone
had no locked copy beside it. The trace comparison (twelve runs identical at
every port) and its self-test passed before it.

7. Trial r23a: CAM rows held west of the macros
-----------------------------------------------

The crossing table puts the snoop CAM's row registers behind most of the nets
that cross the first macro column. Trial r23a held the 3,632 row registers of
both CAMs (``u_snoop.g_cam*`` and ``u_tracker.g_cam*``, 1,316 um2) inside a
region from x = 24 to 115 um over the full height during global placement
only, from a scratch script on r23's floorplan. A first version from the core's
west edge left 28 registers of the read data buffer without a legal site
(DPL-0036). Both placements were routed globally with ``make groute`` (flat
reserve of 0.25, ten extra iterations), as was r23's own placement.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r23
     - r23a
   * - Placed WNS, TNS
     - -75.9 ps, -93.9 ps
     - -147.9 ps, -37.3 ns
   * - Total overflow (``make groute``)
     - 24,722
     - 143,870
   * - Overflow on M2, M4, M6
     - 3,217, 8,615, 12,692
     - 32,257, 53,193, 56,187

The CAMs' compare and hold logic followed their registers west and packed the
band that the link and data path already fill, so the shortage moved west and
grew six times. The trial is not kept.

8. What was not checked
-----------------------

The clock nets lost their non-default rule at global route, as the committed
settings drop it (``ndr_trunk_levels`` -1). No route with the rule kept was
tried in this run.

==========================================
r16 and r17: macro grid, routing reserve
==========================================

1. Runs
-------

Both runs use RTL 99c22ab and the committed flow. r16 rebuilt every stage
from the floorplan with the macro grid of commit 7658a36 (4 threads for
floorplan and placement, 8 from the clock tree on) and ran global route. r17
ran global route again on r16's clock-tree database with the reserves of
commit cb008c6, which the stages before global route do not read, and went
on to detailed routing at 12 threads.

2. Diagnosis
------------

Global route of r15 left 183 overflowed edges, M6 137 of them, at the west end
of the north macro row. Over the rows M6 is the only horizontal layer, since
the macros block M1 to M4. A count of the M6 tracks that cross one north macro
without meeting a supply shape found 396 of 654 blocked. The M5 to M8 via
stacks of the macro grid land on M6 across the full width of their M8 strap,
and at 1.6 um straps on a 5.4 um pitch these landings covered 60% of the
row's height.

3. Fixes
--------

r16 keeps the macro grid's strap count and halves the M8 width to 0.8 um, so
the landings block 210 of the 654 tracks. The IR estimate on the placed
design moved from 2.90% / 2.36% (59f29bd) to 2.78% / 2.62% for VDD / VSS.

r16's global route left 21 overflowed edges, each one track over capacity,
in the tracker CAM (x 50 to 80 um, y 127 to 153 um) and at the corner of the
tracker payload macro. r17 takes the last reserve off the horizontal layers
(M2 from 0.05 to 0) and lowers M3's from 0.20 to 0.15.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r15
     - r16
     - r17
   * - M6 tracks blocked over a north macro
     - 396 of 654
     - 210 of 654
     - 210 of 654
   * - Overflowed edges after 15 extra iterations
     - 183
     - 21
     - 0
   * - Global route stage time, with its repair
     - 49 min, failed before repair
     - 36 min, failed before repair
     - 44 min
   * - Placed WNS, TNS
     - -0.9 ps, -1.6 ps
     - -20.6 ps, -44.4 ps
     - as r16
   * - Slow setup after the tree, TNS
     - -27.4 ps, -0.44 ns
     - -44.2 ps, -2.51 ns
     - as r16
   * - Hold after the tree, slow and fast
     - +20.9 ps, +9.8 ps
     - +16.5 ps, +10.1 ps
     - as r16
   * - Standard cells after the tree
     - 96,580
     - 96,453
     - as r16

The grid change moved the placement, so r16's setup after the tree is 17 ps
worse than r15's. The worst paths run from bank 0's write-data register
through the bypass into ``alloc_res_victim_addr``.

4. Timing at global route
-------------------------

With parasitics from the global routes, slow setup read -231.1 ps (TNS
-63.7 ns) against -44.2 ps after the tree, and hold -74.9 ps slow and -79.0
ps fast. The worst endpoint is the tracker's ``request_match_any`` register.
The stage's repair (setup with 20% of the failing endpoints, then hold with a
10 ps margin) left the following, read after the incremental global route.

.. code-block:: text

   route: global route: slow setup -231.1 ps (TNS -63685.9), hold -74.9 ps (TNS -669.7); fast setup 156.6 ps (TNS 0.0), hold -79.0 ps (TNS -3111.2)
   route: after repair: slow setup -86.3 ps (TNS -1893.7), hold 16.9 ps (TNS 0.0); fast setup 156.6 ps (TNS 0.0), hold 0.5 ps (TNS 0.0)

5. Detailed route
-----------------

The detailed router's first pass took 70 minutes at 12 threads (42 GB at its
peak) and ended with 283,490 violations, most of them shorts and end-of-line
keep-outs on M2, M3 and M4.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 283490.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   6951      0   3748      0    551      0    838      0
   EOL                  0  11576      0   6659      0   5372      0    909      0    382      0     29
   Metal Spacing      215   7899      0  15056      0   8786      0   1412      0   2999      0    273
   Short                0  44430   2860  13606    453  22345    357   2162    123   3312    293    589
   eolKeepOut           0  45889      0  21442      0  31928      0   5386      0   2022      0    775

The second pass had reached 10% after 12 minutes with the count unchanged,
which put the stage hours past the time left, so it was stopped. No router
violation report, fill, GDS or sign-off run was made.

The zero overflow of r17's global route came mostly from giving the router
the tracks that r16 kept in reserve. The guides then fill M2 and M4 to
capacity, and the detailed router cannot realize them with the pin access
and end-of-line rules of ASAP7. Cell density is not the cause: the cells
cover 34% to 51% of each 20 um square in the tracker CAM and 40% to 59%
elsewhere. The demand is the wire itself, 1.65 m after the first pass for
96,453 cells, about twice the 50,000 cells that the floorplan planned. The
next pass has to lower that demand, or spread it, with the reserve of r16
restored, rather than take reserve away.

The nets driven by buffers and inverters carry 0.90 m of the 1.39 m of
half-perimeter wire on the global-route database. Traced back through the
buffers to the register or port that feeds them, they split as below
(largest shares only).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Source
     - Wire (mm)
     - Share of buffered wire
   * - Logic cells outside the units
     - 121
     - 13%
   * - ``h2d_data_data`` output register to the west pins
     - 111
     - 12%
   * - ``lookup_addr`` (snoop lookup address into both CAMs)
     - 108
     - 12%
   * - ``d2h_data_data`` input pins
     - 101
     - 11%
   * - ``request_search_addr`` (request search address)
     - 95
     - 11%
   * - Snoop engine
     - 76
     - 8%
   * - Request tracker
     - 53
     - 6%
   * - ``alloc_res_victim_addr``
     - 51
     - 6%

The 1,024 data bits must cross the block, about 0.24 m at 230 um each. The
three address broadcasts into the CAMs take another 0.25 m. The registers of
``lookup_addr`` lie at x = 139 to 162 um and those of
``alloc_res_victim_addr`` at x = 158 to 176 um, while the tracker CAM's
median is at x = 61 um (most of it in the north-west strip, not in the centre
band that the plan gave it) and the snoop CAM's at x = 41 um. The registers
of ``request_search_addr`` lie at the west edge, x = 5 to 28 um. Placing the
search-address registers at the CAMs, and the tracker CAM where the plan puts
it, are the first candidates for the next pass.

6. Notes
--------

The first global route of r17 reached no overflow and finished its repair,
but the stage then stopped with a Tcl error, because its script had been
edited while the session was still reading it. The stage was run again from
the same database with the committed script, and the figures above are from
that second run.

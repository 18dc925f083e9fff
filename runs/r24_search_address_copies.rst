==========================================
r24: a search address register for each CAM
==========================================

1. Cause and change
-------------------

In r23 the worst setup path at global route ran from
``request_search_addr[3]_reg`` through eight buffers (540 ps) to a tracker CAM
row's XOR and on to ``request_snoop_conflict_reg``. The one register fed the
48 rows of the request tracker's CAM and the 32 of the snoop tracker's, whose
cells spread over most of the core's width, and its clock arrived 67 ps after
the capturing register's. The snoop engine's ``issue_addr`` fed the request
tracker's CAM in the same way, beside the filter lookup and its own CAM.

Commit 0e36b78 gives each CAM a register of its own. The request tracker loads
``search_addr`` for its CAM and ``request_search_addr`` for the snoop
tracker's from the same next-state value, and the snoop engine loads
``snoop_search_addr`` with every load of ``issue_addr``. Yosys merged the
copies in its coarse step, so synthesis now marks every flop to be kept from
the start (15,281 flops, exactly 80 more than r23). The bench (16 of 16),
coverage (100% of lines and branches) and mutants (30 of 30, 18 of 20 in
control) pass on the new RTL. The trace comparison and the logic checks run in
the recorded sign-off run below.

2. Run
------

r24 ran the committed flow from an empty build folder through global route in
a clean clone with 4 threads (the RTL and synthesis files then uncommitted,
with the content of 0e36b78), and ``make signoff THREADS=8`` on the clone at
0e36b78 from there on.

3. Results
----------

The table compares r24 with r23 at each stage.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r23
     - r24
   * - Synthesized standard cells, flops
     - 73,673, 15,201
     - 73,937, 15,281
   * - Placed WNS, TNS
     - -75.9 ps, -93.9 ps
     - -2.0 ps, -3.2 ps
   * - After the tree, before repair: slow setup (TNS)
     - -220.2 ps (-23.5 ns)
     - -181.9 ps (-8.3 ns)
   * - After the tree, after repair: slow setup (TNS)
     - -38.3 ps (-1.56 ns)
     - -37.1 ps (-0.88 ns)
   * - Clock-tree and gate-balance buffers, hold buffers
     - 1,469, 5,813
     - 1,266, 4,662
   * - Standard cells after the tree
     - 88,832
     - 87,572
   * - clk insertion and skew at SS (clock check)
     - 349.9 ps, 40.2 ps
     - 308.4 ps, 45.9 ps
   * - clk insertion and skew at FF (clock check)
     - 207.2 ps, 25.4 ps
     - 182.6 ps, 23.9 ps
   * - Global route: overflowed edges, total overflow
     - 2,629, 4,950
     - 1,850, 2,714
   * - Overflow on M2, M4, M6
     - 421, 996, 3,504
     - 290, 668, 1,745
   * - At global route: slow setup (TNS), hold; fast hold
     - -197.1 ps (-82.8 ns), -24.8 ps; -81.2 ps
     - -163.9 ps (-48.4 ns), -27.8 ps; -43.4 ps

The worst path at global route is now inside filter bank 1, from its S1 row
register to its macro write data (``s1_row[6]`` to ``mem_wdata[1]``), and no
longer a search address broadcast. The crossing table moves little (5,420
nets at x = 80 um against 5,518, 3,826 at x = 130 um against 4,225), and the
overflow stays between x = 100 and 180 um but falls in every square, from 808
to 80 units at its worst.

::

     y\x    100   120   140   160
     140     25    80    28    18
     120     35    82    66    17
     100     40   109    91    63
      80     35   107   100   101
      60     40   134    91    93
      40     88   196   110    87
      20     91   237    83    29
       0     80   282    46    17

4. Detailed route and sign-off
------------------------------

The detailed route (first pass, 8 threads) took 47 minutes and peaked at
38.5 GB. The router counted 123,562 violations (r23 126,624), with no unrouted
net. After fill the final database read slow setup -371.3 ps and hold -26.2
ps, fast hold -55.3 ps. ``make signoff`` then wrote the GDS and views, passed
the project's scan shift, four-state and SLVT checks (1.40% SLVT), the trace
comparison (twelve runs identical at every port, and its self-test) and the
shape checks, and ran the recorded sign-off run. From the start of the
detailed route to the verdict it took 2 h 25 min, with a peak of 39.5 GB.

The verdict is SIGNOFF FAIL with 20 checks passed. The table lists the rest.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Check
     - Result on r24
   * - rtl, ir, record
     - Fail only because their pending rows no longer match a failure. The
       final netlist matches the RTL, the static drop is 2.985% (20.9 mV at
       the workload's 70.9 mW) against 3%, and the run wrote 19 figures to
       ``runs/signoff.csv``. The rows are removed.
   * - rebuilt
     - The committed views were r18's. They are replaced by r24's in commit
       85f834a.
   * - routing
     - 98,432 rule violations
   * - drc
     - 26 of 29 rule items, 7,456 markers beyond a stock block's
   * - lvs
     - 2,073 shorts, VDD to VSS among them
   * - slack
     - setup -371.3 ps at SS and -39.4 ps at TT in func; hold -26.2, -38.2
       and -55.3 ps at SS, TT and FF
   * - clocks
     - clock slew 241.4 ps at TT on 629 pins, clk port-register skew 80.7 ps
       at SS against 55.6 ps
   * - electrical
     - 6,903 pins over the slew limit at SS (968 at FF), 10 to 14 over
       capacitance

Against r18, the last whole sign-off run, the router's count fell from
223,228 to 123,562, LVS shorts rose from 1,888 to 2,073, slow setup improved
from -430.9 to -371.3 ps, slew misses at SS fell from 10,413 to 6,903, and the
drop fell from 3.11% to 2.99%. The project's clock check on the routed and
extracted design reads clk 586.4 ps of insertion and 147.6 ps of skew at SS
(r18: 580.7 ps and 176.5 ps).

5. Trial r24b: the clock rule kept at global route
--------------------------------------------------

The committed route drops the double-spacing rule from all 235 clock nets
that the tree builder gave it. Trial r24b kept it on all of them, from a
scratch copy of the route stage on r24's clock-tree database (4 threads). Each
time its extra iterations ended with overflow, the router disabled the rule on
one more net and began them again (GRT-0273), first on ``clknet_0_clk``, the
root, then on the roots of three snoop CAM gates and on ``clknet_0_clk_regs``.
After five such rounds in 28 minutes the trial was stopped. The rule can be
kept only once the signal overflow is gone, so it stays dropped in the
committed settings and the requirement stays open.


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

@@DR@@

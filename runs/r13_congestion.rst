=========================================
r13: global-route congestion of r11, r12
=========================================

1. Runs
-------

Global route of the placed designs of r11 and r12, 4 threads each, with
``global_route -allow_congestion`` so that the overflow is reported instead of
stopping the router. Layer adjustments, the share of each layer's tracks that
the global router keeps free for the detailed router, were varied; the stock
ASAP7 value is 0.25 on every layer. Two global-placement trials were routed
with 2 extra iterations only, as a quick comparison against the same route of
r11.

2. Diagnosis
------------

Every run overflows on the horizontal layers alone. With 0.25 on every layer,
r11 used 76% of M2, 74% of M4 and 62% of M6 against 64% of M3, 47% of M5 and
20% of M7. The outline is 1.5:1 wide with the link pins in the west and the
fabric pins in the east, so the 1,024 data bits and most control wiring run
east and west, and the vertical layers have room to spare.

The overflow gathers in the west half, between x = 20 and 100 um, most of it
north of y = 100 um, where global placement laid the 48 x 40 tracker CAM and
its compare and read-select trees out as a flat strip about 100 um wide and
35 um tall. A count of the nets that cross a vertical cut line gave about
6,200 nets at x = 80 um against 1,760 at x = 200 um. Of the horizontal net
span, 74% belongs to nets between combinational cells, with an average span
of 10.6 um, and 6% to the tracker CAM's own nets.

3. Trials
---------

The table gives the horizontal overflow (in global-route edges) of each
trial.

.. list-table::
   :header-rows: 1

   * - Trial
     - Placement
     - Adjustment M2, M4, M6 / M3, M5, M7
     - Extra iterations
     - Horizontal overflow
   * - baseline
     - r11
     - 0.25 / 0.25
     - 2
     - 29,436
   * - density 0.62
     - r12 netlist, global placement only
     - 0.25 / 0.25
     - 2
     - 28,096
   * - density 0.70
     - r12 netlist, global placement only
     - 0.25 / 0.25
     - 2
     - 31,716
   * - CAM fences
     - r12 netlist, global placement only
     - 0.25 / 0.25
     - 2
     - 30,181 (and 5,244 vertical)
   * - e3
     - r12
     - 0.10 / 0.25
     - 10
     - 2,944 (and 151 vertical)
   * - g1
     - r12
     - 0.10, 0.10, 0.0 / 0.25
     - 15
     - 1,195 (and 54 vertical)
   * - g2
     - r12
     - 0.05, 0.05, 0.0 / 0.20
     - 15
     - 285 (and 14 vertical)

Higher placement densities moved the overflow but did not lower it. The fence
trial put the tracker CAM with the gates that take at least half their
inputs from it (9,963 cells) in the centre band between the macro rows, and
the snoop CAM (11,533 cells) in a 23 um wide column west of the payload
macros. The overflow moved into the column and over the north macro row,
where only M6 runs east and west, because the tracker's control logic stayed
in the north-west. The fences were not kept.

Lowering the horizontal layers' reserve to 0.10 gave the horizontal layers
20% more capacity and left 3,095 overflowed edges after ten iterations (M6
2,325, M4 364, M2 253), again in the north-west.

M6 carries no cell pins, so its reserve was taken to 0.0 in g1 and g2. The
overflow fell with each step of reserve and with more iterations, and g2 left
285 horizontal edges, again north of y = 100 um in the west half. Each extra
iteration of the router runs on one thread and took about 2.5 minutes, so g1
and g2 took 49 and 40 minutes.

4. Decision
-----------

The routing settings keep a reserve of 0.05 on M2, the pin layer, and none on
M4 and M6, with 0.20 on the vertical layers, and allow 15 extra iterations.
Whether the detailed router can use the horizontal tracks that the reserve no
longer holds back is judged at detailed routing (run r14). The placement keeps
0.25 on every layer, so that its routability mode still spreads the crowded
north-west.

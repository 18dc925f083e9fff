=====================================
r15: scan chains grouped by clock net
=====================================

1. Run
------

``make cts`` in the committed flow, 8 threads, on RTL 99c22ab, with the scan
stitching of commit 52467d6, followed by ``make global-route``. Everything else
is as in r14c.

2. Diagnosis
------------

In r14c, 6,524 of the 8,044 hold buffers drove a scan input. The placed chain
file of r12 joined flops of two different clock nets 7,261 times, since the
chains walk narrow columns by position and take gated and ungated flops in the
order they lie. Each such join is a shift path between two branches of the
tree and needs a delay of about the skew between them.

3. Fix
------

Within each run of 32 flops of the walk, the flops of one clock net are taken
together, in the order the run first meets them. Runs of 16, 32 and 64 flops
were stitched on the same global placement, and 32 was kept.

.. list-table::
   :header-rows: 1

   * - Stitching
     - Joins between clock nets
     - Scan wire (um)
   * - by position only (r12)
     - 7,261
     - 27,435
   * - runs of 16
     - 3,502
     - 36,988
   * - runs of 32
     - 2,531
     - 43,742
   * - runs of 64
     - 1,897
     - 51,990

Grouping each clock net over a whole strip tripled the scan wire (about
86,000 um) and was not kept.

4. Results
----------

The table compares the clock-tree stage of r14c and r15.

.. list-table::
   :header-rows: 1

   * - Figure
     - r14c
     - r15
   * - Placed WNS (ps)
     - -0.9
     - -0.9
   * - Hold buffers
     - 8,044
     - 4,589
   * - Hold buffers on scan inputs
     - 6,524
     - 2,739
   * - Standard cells after the tree
     - 100,010
     - 96,580
   * - Utilization after the tree
     - 55.4%
     - 54.5%
   * - Slow setup WNS (ps), TNS (ns)
     - -26.8, -0.74
     - -27.4, -0.44
   * - Hold WNS slow, fast (ps)
     - +15.3, +10.1
     - +20.9, +9.8
   * - clk insertion, skew at SS (ps)
     - 311.0, 76.1
     - 311.3, 76.4
   * - clk insertion, skew at FF (ps)
     - 186.1, 50.8
     - 186.9, 51.5

The stage log::

  cts: slow setup -27.4 ps (TNS -441.2), hold 20.9 ps (TNS 0.0); fast setup 142.0 ps (TNS 0.0), hold 9.8 ps (TNS 0.0)
  cts: 1279 clock tree buffers, 4589 hold buffers

Stage times were 126 s for the tree, 870 s for the setup repair, 118 s for
the second hold repair and 106 s for the report.

5. Global route
---------------

The global route stage of commit 3079d9e, with the reserve of r13 and 15
extra iterations, stopped on the r15 clock-tree database as designed when
overflow remained (49 minutes)::

  M2   6    M3   0    M4  29    M5   3    M6 137    M7   8    Total 183
  [ERROR GRT-0116] Global routing finished with congestion.

This is 4 edges fewer than r14c. Of the 172 horizontal edges, 110 lie between
x = 100 and 140 um and north of y = 100 um, where the tracker CAM's strip
meets the west end of the north macro row, over which only M6 runs east and
west. The hold buffers removed by the grouped chains did not change that
spot. The next step is at placement: keep the tracker CAM and its control
off the north edge west of the macro row.

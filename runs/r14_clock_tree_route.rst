======================================
r14: clock tree and route of r12's RTL
======================================

1. Run
------

``make cts`` and ``make global-route`` in the committed flow, 8 threads, on
RTL 99c22ab with the routing reserve of run r13. The floorplan and placement
were built again by the same make call and gave r12's slack exactly (-0.9 ps,
TNS -1.6 ps). The clock tree stage takes the ten SRAM clock pins off before
the tree is built and hangs each on the nearest leaf of the register tree
after it, then repairs setup and hold at both corners with the constraints
read again after ``set ::clock_tree_built 1``.

2. Clock tree
-------------

The tree has 1,279 buffers. The project's clock check over every sink, the
ten SRAM clock pins included, reads the following (``make clock-check``).

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Sinks
     - Insertion min / mean / max (ps)
     - Skew (ps)
   * - clk, slow
     - 15,146
     - 234.9 / 283.1 / 311.0
     - 76.1
   * - clk, fast
     - 15,146
     - 135.4 / 167.0 / 186.1
     - 50.8
   * - hclk, slow
     - 70
     - 63.1 / 63.8 / 64.5
     - 1.4

Both limits (350 ps insertion, 80 ps skew) are met, the skew with 3.9 ps to
spare at the slow corner.

3. Timing after the tree
------------------------

Before repair the tree left slow setup at -125.7 ps (TNS -9.3 ns) and hold
at -71.9 ps (slow) and -52.1 ps (fast). The stage log after repair::

  cts: slow setup -26.8 ps (TNS -735.8), hold 15.3 ps (TNS 0.0); fast setup 153.6 ps (TNS 0.0), hold 10.1 ps (TNS 0.0)
  cts: 1279 clock tree buffers, 8044 hold buffers

The worst setup paths are the ``fab_cmp_valid`` port into
``u_tracker.read_select`` (-26.8 ps) and a filter bank's write data into
``alloc_res_victim_addr`` (-24.9 ps). The 8,044 hold buffers take the design
from 90,609 to 100,010 standard cells, 55.4% of the core. A count of their
loads on the database gave 6,524 scan inputs (SI), 1,756 other logic, 173
further hold buffers, 45 flop data inputs and 30 SRAM pins. Most of them
therefore hold the shift path from one scan flop's output to the next one's
scan input, where the chain, stitched by placement before the tree, joins
flops on different clock leaves. Reordering the chains by clock leaf after
the tree would remove most of them; it is not done yet. Stage times were 87 s for the tree, 904 s for the setup repair and
108 s for the hold repair.

4. Global route
---------------

The global route of the clock-tree database with the reserve of r13 ran its
15 extra iterations without clearing the overflow, then took the non-default
rule off clock nets to reduce congestion and started a second round. It was
still running at this record's commit.

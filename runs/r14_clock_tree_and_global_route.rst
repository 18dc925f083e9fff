==============================================
r14: clock tree and global route of the design
==============================================

1. Runs
-------

The clock tree stage, the clock check and the global route stage ran in a
build folder of their own on three placed databases, at 8 threads (6 for
r14b), with synthesis and placement taken as built.

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - Run
     - Placement
     - Stages
   * - r14a
     - r09, RTL 59f29bd, placed WNS -767 ps
     - Tree of dd07c8e, without the gate balancing, clock check, global
       route
   * - r14b
     - r11, RTL a2cd3da, placed WNS -62 ps
     - Tree with the gate balancing and the second hold repair of 3f9e2bb,
       clock check, global route
   * - r14c
     - r12, RTL 99c22ab, placed WNS -0.9 ps
     - As r14b, with the stages of 3b9be6c

The tree stage takes the ten SRAM clock pins off ``clk``, builds both trees
from the root ports (BUFx24 root, LVT buffers up to BUFx16f, a double-spacing
rule on the upper half of the tree), hangs each SRAM clock pin on the nearest
leaf net that drives only registers, reads the constraints again with
propagated clocks and repairs setup and then hold (10 ps margin) at both
corners. The slack below is read in a fresh session on the saved database.

2. Clock tree
-------------

In r14a the tree builder made a register tree for the 5,122 ungated flops and
one subtree for each of the 107 clock gates, and balanced them only coarsely.
At the slow corner the gated registers arrived between 206 and 325 ps, the
ungated ones between 286 and 331 ps. That set a skew of 125 ps against the
limit of 80 ps, and the scan shift paths between the two kinds of branch
failed hold by up to 100 ps before repair::

   102.12 ^ h2d_data_data[187]_reg/CLK     (behind u_read_data.u_output_gate)
   193.66 ^ u_snoop.slot_addr[116]_reg/CLK (ungated)
   -73.49   slack (VIOLATED)               (fast corner, scan input)

The fix lifts each gate whose registers are early by one BUFx4 ahead of its
clock pin per round, until their mean lies within 10 ps of the midrange of
the ungated registers (67 buffers in r14b, 65 in r14c, on 107 gates). Each
SRAM clock pin arrives with the flops of the leaf net it hangs on. In r14a
the tracker's payload macro still hung on a leaf of the gates' own tree and
arrived at 214.7 ps, and the leaf choice now takes only leaves that drive
registers alone.

The clock figures were measured by ``make clock-check`` over every sink, the
ten SRAM pins included, with late rising arrivals at one corner a session
and placement parasitics.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Figure (ps)
     - r14a slow
     - r14a fast
     - r14b slow
     - r14b fast
     - r14c slow
     - r14c fast
   * - Insertion, latest sink
     - 331.3
     - 198.9
     - 308.3
     - 184.6
     - 311.0
     - 186.1
   * - Skew over all sinks
     - 125.1
     - 80.0
     - 73.1
     - 49.0
     - 76.1
     - 50.8
   * - Check (350, 80)
     - FAIL
     - PASS
     - PASS
     - PASS
     - PASS
     - PASS

The stage results are given below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - r14a
     - r14b
     - r14c
   * - Clock tree buffers
     - 1,279
     - 1,256 and 67
     - 1,279 and 65
   * - Hold buffers
     - 6,498
     - 8,896 (908 um2)
     - 8,044
   * - Setup WNS (ps), TNS (ns), slow
     - -111.5, -0.52
     - -108.7, -4.09
     - -26.8, -0.74
   * - Setup WNS fast (ps)
     - +197.1
     - +108.0
     - +153.6
   * - Hold WNS slow, fast (ps)
     - +19.7, +9.5
     - +17.7, +10.1
     - +15.3, +10.1
   * - Cell area with macros (um2)
     - 20,362 (55%)
     - 20,460 (56%)
     - 20,426 (55%)
   * - Tree, repair, second hold (s)
     - 123, 1,039, none
     - 105, 1,127, 175
     - 122, 825, 117

In r14c the tree and its skew cost 125 ps of setup before repair (placed
-0.9 ps, -125.7 ps with the tree), and the repair won back all but 27 ps.
Of the 8,896 hold buffers of r14b, 6,859 end on a scan input. The same count
on a rebuild of r14c in the main build folder (identical figures) gave 6,524
of 8,044 on scan inputs, 1,756 on other logic, 173 on further hold buffers,
45 on flop data inputs and 30 on SRAM pins. The chains are
stitched by location and cross between gated and ungated branches, so each
crossing needs a delay of about the local skew. Chains kept within the
registers of one gate would need far fewer.

In the repair session the hold slack after legal placement differed from a
fresh reading of the saved database, by 80 ps in r14a (pessimistic) and 47 ps
in r14b (optimistic). The stage therefore repairs hold once more in a fresh
session (406 buffers in r14b) and reports from a third one. The cause was not
found.

3. Global route
---------------

The global route stage runs without ``-allow_congestion``, so that it fails
while overflow remains. r14a and r14b ran it with a layer adjustment of 0.25
on M2 to M7 and ten extra iterations. Neither cleared the overflow in ten
iterations. The router then took the tree's double-spacing rule off a dozen
clock nets (GRT-0273) and started ten more iterations, and again after that.
The tree had given the rule to 228 nets, down to the roots of the gated
subtrees, so this would have gone on for hours. r14a was stopped after 13
iterations (61 minutes), r14b after three series (80 minutes), and the stage
now keeps the rule on the 11 trunk nets within six buffers of the root ports
only (commit 3079d9e).

A global route of the r14c tree with the layer adjustments of run r13 (0.05 on
M2, none on M4 and M6, 0.20 on the vertical layers), no spacing rule and three
extra iterations took 4 minutes 40 seconds and left 3,013 overflowed edges.
The table is the router's final report.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 20 24

   * - Layer
     - Resource
     - Demand
     - Usage
     - Overflow (edges)
   * - M2
     - 1,037,396
     - 628,714
     - 60.6%
     - 268
   * - M3
     - 1,117,832
     - 657,829
     - 58.9%
     - 6
   * - M4
     - 1,150,356
     - 668,294
     - 58.1%
     - 615
   * - M5
     - 853,717
     - 317,979
     - 37.2%
     - 20
   * - M6
     - 885,026
     - 351,147
     - 39.7%
     - 2,088
   * - M7
     - 809,383
     - 86,103
     - 10.6%
     - 16

M6 overflows although it has no reserve and is 40% used, while M7 is 11%
used, so the overflow sits in a few horizontal channels rather than across
the layer. The stage itself was then run on r14c with those settings, 15
extra iterations and the trunk-only rule. It took 51 minutes, 8 of them for
pin access, dropped no rule, and stopped with GRT-0116 at 187 overflowed
edges::

  Layer   Resource   Demand   Usage   Max H / Max V / Total Overflow
  M2       1037396   645511   62.22%      1 /  0 /   8
  M4       1150356   681942   59.28%      2 /  0 /  36
  M5        853717   392695   46.00%      2 /  1 /   5
  M6        885026   327115   36.96%      3 /  0 / 134
  M7        809383   107644   13.30%      0 /  1 /   3
  Total    5853710  2873631   49.09%      8 /  3 / 187

Of the 161 congested gcells in the report, 94 lie in x = 100 to 140 um and
y = 120 to 160 um, at the west end of the north macro row (bank 0), the rest
are spread thinly. Detailed routing was therefore not started.

4. Not run
----------

Detailed route, the final database, the GDS, the views and ``make signoff``
did not run on the design, because global route overflowed. The finishing,
GDS and view steps ran once with a copy of the r14b tree database standing for
the routed one and SPEF files from placement estimates, to try the scripts and
the make rules. Fill placed 142,944 cells, the GDS merge wrote 198 cells with
35 via cells, and both timing models, the abstract and the copies of netlist,
SPEF and SDC were written. The first try stopped at DPL-0050, because the rows
of RVT cells had no filler of their flavour, and the fill list now holds every
flavour. The fakeram cells are empty in the GDS, because the kit ships no
layout for them. Whether the clock ports' zero drive in the view sessions
removed the driving cell from the model's arcs was not checked.

Other points that remain open:

- The tree is the builder's H-tree from the root port, not a trunk with taps
  along the centre band. The builder's dummy loads stop it (CTS-0118, no
  physical master for an SLVT inverter), so it runs without them.
- The ASAP7 technology LEF has no antenna rules and the library no diode, so
  the antenna step only checks.
- The kit has one set of extraction rules, so the SPEF files of both corners
  are the same extraction.
- The clock check reads placement parasitics on the tree database. On the
  final database it should read the SPEF, which the make target does not yet
  pass.

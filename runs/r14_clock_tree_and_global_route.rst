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
Of the 8,896 hold buffers of r14b, 6,859 end on a scan input. The chains are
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

The global route stage ran with a layer adjustment of 0.25 on M2 to M7 and ten
extra iterations, and without ``-allow_congestion``, so that it fails while
overflow remains. In r14a the ten iterations did not clear the overflow, the
router then took the non-default rule off the clock nets (GRT-0273) and began
ten more. That run was stopped after 13 iterations and about an hour, because
its placement had been replaced. r14b was still running when this record was
written.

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

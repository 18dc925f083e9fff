==============================
paxton-cxlha integration notes
==============================

1. Design
---------

paxton-cxlha is the CXL.cache host agent of one x16 root port. It sits between
the port's CXL.cache link layer on the west and the host fabric port on the
east, keeps an inclusive snoop filter of the device cache on eight 256x64 SRAM
macros, and answers or forwards the host's snoops. It is delivered as one hard
block, ``cxlha``, on ASAP7 at 900 MHz. The behaviour at its ports is specified
in the interface document (paxton-cxlha ports, protocols and registers), and
its structure in the design specification.

The block is not signed off, and no release has been made. Its main figures
are listed below with the run that made each one. Figures that rest on
the typical-only SRAM models are marked as estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 22 14 24

   * - Figure
     - Value
     - Run
     - Limit
   * - Router violations after the tenth routing pass
     - 154
     - r36
     - none
   * - Short circuits in the sign-off routing check
     - 31
     - r36
     - none
   * - DRC markers beyond a stock block's
     - 4
     - r36
     - none
   * - LVS shorts
     - 22
     - r36
     - none
   * - Setup slack at SS, functional mode
     - -117.9 ps
     - r36
     - at least 0
   * - Hold slack at SS, TT and FF, functional mode
     - 21.0, 15.1, 4.8 ps
     - r36
     - at least 0
   * - Hold slack at SS, TT and FF, scan shift
     - -27.2, -28.4, -29.9 ps
     - r36
     - at least 0
   * - Pins over the slew limit at SS, TT and FF
     - 3,473, 1,431, 1,280
     - r36
     - none
   * - Clock slew at TT
     - 58.3 ps
     - r36
     - at most 60 ps
   * - Mean ``clk`` arrival that the port budgets refer to
     - not recorded
     - r36
     - none
   * - ``clk`` port-register skew at SS (estimate)
     - 44.3 ps
     - r36
     - at most 55.6 ps
   * - ``clk`` insertion and skew over every sink at SS and FF, routed
       (estimates)
     - 456.9 ps, 70.7 ps (SS), 311.7 ps, 60.3 ps (FF)
     - r36
     - at most 350 ps, 80 ps
   * - SLVT share of the standard cells
     - not recorded
     - r36
     - at most 28%
   * - Static IR drop on ``VDD`` and ``VSS`` at TT (estimate)
     - 2.396%, 2.211%
     - r36
     - at most 3%
   * - Power on the workload at TT (estimate)
     - 76.85 mW
     - r36
     - none

Run r36 is the ``make signoff`` of the flow of commit 1b5af36 from an empty
build folder, and the views handed over are r36's. Its three timing models
are committed under ``views/``, and its abstract is the same as the committed
one. r36 laid out the RTL before the repairs of commit d560803, which keep
every port but change the behaviour that the interface document gives in
sections 7, 10, 13 and tables 4.3 and 4.5. Views of the repaired RTL come
with its layout, run r37, which had not finished when these notes were
written.

2. Hand-off views
-----------------

``make views`` writes the views below into ``build/pnr/views/``, and the views
handed over are those of r36. The abstract and the three timing models are
also committed under ``views/``, each opening with a line that names its
generator, and the sign-off run compares them with the ones just built.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - View
     - File
     - Made by
   * - GDS
     - ``cxlha.gds``
     - ``scripts/stream_gds.py``, the final DEF read with the technology,
       cell and SRAM LEFs and merged with the cell layouts. The kit has no
       layout for the two macro masters (``fakeram_256x64`` and
       ``fakeram7_64x28``), so both are empty cells in the GDS, and all ten
       macro instances show no layout.
   * - Abstract
     - ``cxlha.lef``
     - ``flow/pnr/views.tcl`` from the final database (section 3)
   * - Timing models
     - ``cxlha_ss.lib``, ``cxlha_tt.lib``, ``cxlha_ff.lib``
     - ``flow/pnr/views.tcl``, one OpenROAD session a corner with only that
       corner's Liberty and the extracted parasitics loaded
   * - Netlist
     - ``cxlha.v``
     - The final netlist, without the physical-only cells (fill and taps)
   * - Parasitics
     - ``cxlha_slow.spef``, ``cxlha_fast.spef``
     - The final extraction. The kit has one set of extraction rules, so both
       files hold the same extraction.
   * - Constraints
     - ``cxlha_func.sdc``, ``cxlha_shift.sdc``
     - ``flow/pnr/views.tcl``, each mode's constraints read on the final
       database with both corners' parasitics and written out flat

The timing models are written under the constraints of
``flow/sdc/cxlha_views.sdc``, which hold the functional clocks, ``test_mode``
and ``scan_en`` at 0, and the reset and crossing exceptions. They give no port
a driving cell, because the parent's own driver would then be counted twice and
hide hold at the top. The models have scalar setup and hold checks,
clock-to-output tables over the output load, and ``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk`` and ``hclk``. They carry no derate, so the
parent applies its own OCV. Each model session checks that no port path passes
an SRAM macro, whose Liberty is typical-only. In r36 none does at any corner,
so no arc of the models rests on that Liberty. The views of a later
run are built with ``make views`` and copied into ``views/`` with ``make
views-update``.

The trace comparison (``make trace-compare``) and the shape check (``make
shape-check``) of the rebanked filter are handed over with the views. Both
passed in r36. Each of the 12 bench runs gives port traces identical in every
cycle between the rebanked RTL and the RTL built on a behavioral model of the
withdrawn 256x128 shape, and the synthesized and final netlists hold only the 8
``fakeram_256x64`` and 2 ``fakeram7_64x28`` macros.

3. Outline and pins
-------------------

The block is a rectangle of 240.894 x 160.596 um (r35, from the abstract), of
class BLOCK with its origin at the southwest corner. Signals use M1 to M7, and
M8 and M9 carry power. The abstract obstructs M1 to M7 over the whole block and
leaves each signal pin's track open, one spacing wide on each side and past the
pin's inner end, so that the parent reaches every pin from outside. M8 and M9
are not obstructed and hold only the supply pins (section 7).

Every signal pin is a rectangle 0.24 um deep at the edge. The pins by edge are
listed below, with the closest centre-to-centre spacing on each layer (r35, the
same as r34).

.. list-table::
   :header-rows: 1
   :widths: 12 24 10 12 10 14 18

   * - Edge
     - Ports
     - Layer
     - Pin width (um)
     - Pins
     - Closest pitch (um)
     - Centres (um)
   * - West
     - ``d2h_*``, ``h2d_*``
     - M4
     - 0.024
     - 611
     - 0.096
     - y 2.268 to 159.612
   * - West
     - ``d2h_*``, ``h2d_*``
     - M6
     - 0.032
     - 611
     - 0.128
     - y 2.448 to 159.824
   * - East
     - ``fab_*``
     - M4
     - 0.024
     - 627
     - 0.096
     - y 2.268 to 159.612
   * - East
     - ``fab_*``
     - M6
     - 0.032
     - 627
     - 0.128
     - y 2.448 to 159.824
   * - South
     - ``ahb_*``, ``scan_*``, ``test_mode``, clocks and resets
     - M5
     - 0.024
     - 124
     - 0.432
     - x 4.188 to 232.380

The data bits spread over the whole height of the west and east edges, and bit
n of a pair of buses enters and leaves at the same y. ``d2h_data_data`` (west)
pairs with ``fab_wdat_data`` (east) on M4, and ``h2d_data_data`` (west) with
``fab_rdat_data`` (east) on M6. The other link and fabric pins lie in y 52.1 to
109.9 um on their edge, alternating between M4 and M6.

The south pins are placed in the groups below (pin centres, r35).

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Pins
     - x (um)
   * - ``clk``, ``hclk``, ``rst_n``, ``hrst_n``
     - 4.188, 5.196, 6.204, 7.212
   * - ``scan_in[15]``, ``scan_out[15]``
     - 30.876, 31.884
   * - 86 AHB pins
     - 33.132 to 73.500
   * - ``scan_en``, ``test_mode``
     - 74.268, 74.748
   * - ``scan_in[0]`` to ``[14]`` and ``scan_out[0]`` to ``[14]``
     - 80.652 to 232.380, the in and out pins of a chain side by side

4. Clocks
---------

The clock root is at the southwest corner, where ``clk`` enters on M5 at
x = 4.188 um by the root port's clock spine. The block's own tree starts at the
pin. ``hclk`` enters next to it and drives only the AHB bridge. Both run at
100 MHz in scan shift.

The committed timing models of r36 give the clock pins the figures below, as
rising values. The ten SRAM clock pins are among the ``clk`` sinks, and their
load is the typical-only value at every corner, so the SS and FF figures of
``clk`` are estimates.

.. list-table::
   :header-rows: 1
   :widths: 12 16 24 24 24

   * - Clock
     - Corner
     - Pin capacitance (fF)
     - ``min_clock_tree_path`` (ps)
     - ``max_clock_tree_path`` (ps)
   * - ``clk``
     - SS, estimate
     - 12.24
     - 367.1
     - 456.9
   * - ``clk``
     - TT
     - 12.44
     - 286.9
     - 363.8
   * - ``clk``
     - FF, estimate
     - 12.74
     - 241.3
     - 311.7
   * - ``hclk``
     - SS
     - 6.97
     - 53.3
     - 60.9
   * - ``hclk``
     - TT
     - 7.15
     - 41.8
     - 48.6
   * - ``hclk``
     - FF
     - 7.43
     - 35.5
     - 41.8

The ``max_clock_tree_path`` values are the latest rising arrival at any
register or SRAM clock pin, measured from the block's pin with an ideal edge
there and without derate, in the timing model sessions of r36 on its routed
database. In the same sessions the earliest such arrival over the 15,223
``clk`` sinks is 386.2 ps at SS, 299.9 ps at TT and 251.4 ps at FF, so the
``clk`` skew is 70.7, 63.9 and 60.3 ps.

The parent's tree must balance the block's ``clk`` pin against the neighbours'
registers by the mean insertion, so that the neighbours are clocked with the
block's registers. The port budgets of section 5 are referred to the register
nearest the mean ``clk`` arrival that the sign-off constraints measure over the
block's registers, midway between early and late arrival and with the assumed
BUFx8 driver at the pin. Run r36 recorded no figure for that mean, so these
notes give none. It is not the midpoint of the models' ``min_clock_tree_path``
and ``max_clock_tree_path`` values. The latest ``clk`` arrival moves by 145 ps
between SS and FF, so the offset is balanced with cells rather than wire. The
sign-off clocks check of r36 passed, with the ``clk`` port registers at most
44.3 ps from that mean at SS (estimate) against a limit of 55.6 ps.

The block's own limits are 350 ps of insertion and 80 ps of skew over every
sink. The routed figures of r36 above meet the skew limit at SS and FF and
miss the insertion limit at SS by 106.9 ps (estimates). Five of the tree
builder's delay buffers ahead of the register tree (135 ps at SS) balance it
against the gated branches. The project's clock check (``make clock-check``)
was not run on r36.

5. Port budgets and neighbours
------------------------------

The port budgets give the neighbour a share of the clock period, counted from
the clock edge at the block's register nearest the mean arrival. An input
budget is the longest time that the neighbour may take from that edge to the
block's pin, and an output budget is the longest time that the neighbour may
need from the pin to its own capture, setup included. The minimum delays are 0
on every port, so that the block meets hold with any neighbour whose clock edge
comes no earlier than the block's mean arrival. The budgets and the drivers and
loads that the block was timed with are the following.

.. list-table::
   :header-rows: 1
   :widths: 22 18 12 18 30

   * - Interface
     - Ports
     - Clock
     - Budget, in and out
     - Driver and load assumed
   * - Link layer, abutted
     - ``d2h_*``, ``h2d_*``
     - ``clk``
     - 390 ps of 1,111 ps
     - BUFx4, 3 fF
   * - Host fabric, across a channel
     - ``fab_*``
     - ``clk``
     - 555 ps of 1,111 ps
     - BUFx4, 15 fF
   * - AHB-Lite
     - ``ahb_*``
     - ``hclk``
     - 1.1 ns of 2.5 ns
     - BUFx2, 4 fF
   * - Scan and test
     - ``scan_*``, ``test_mode``, ``scan_en``
     - both
     - 30% of the period
     - BUFx2, 4 fF
   * - Resets
     - ``rst_n``, ``hrst_n``
     - none
     - asynchronous, synchronized inside, bounded to 1,111 ps from the pin
       with no hold check in functional mode
     - BUFx2, 4 fF

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks. The
crossings between ``clk`` and ``hclk`` are all inside the block, behind
two-flop synchronizers, and no port is on a divided clock.

Hold at every input is met in functional mode at SS, TT and FF in r36. In scan
shift ``rst_n`` misses hold at its synchronizer by up to 29.9 ps (FF), so until
it is repaired the tester must hold ``rst_n`` for that long after its clock
edge.

The neighbours must also keep the contracts of the interface document,
sections 9 and 3.3, which the protocol model check assumes. Two of them are
easily missed.

1. Credit start. After ``rst_n`` each neighbour's outbound credit counters
   start at 0, and it returns its first credit only after it has sampled the
   block's first credit return. The link layer waits for a return on
   ``d2h_req``, ``d2h_rsp`` or ``d2h_data``, and the fabric for one on
   ``fab_cmp``, ``fab_snp`` or ``fab_rdat``. A credit returned earlier can be
   lost, because the neighbour cannot see the edge at which the block's
   synchronized reset ends. The first credit may follow in the next cycle.
2. A read behind a snoop of its line. When a host snoop of a line reaches
   ``fab_snp`` before the completion of a read of that line, the fabric orders
   the snoop first and sends the read's completion and data only after it has
   received the snoop's ``fab_srsp`` and any snoop data on ``fab_wdat``. This
   holds also for a snoop sent before the read's ``fab_req`` arrived. The
   fabric never makes a read wait for the answer to a snoop that it ordered
   after the read.

The fabric also completes a read no later than any snoop that it orders after
it, keeps at most one snoop to a line outstanding, answers a snoop that
crosses this block's write-back with RspI and takes the data from the
write-back, orders a write-back ahead of a later read of its line, and echoes
the tag and CQID of every read. The link layer delivers the H2D transfers of
one line to the device in the order in which the block sends them, across
``h2d_req``, ``h2d_rsp`` and ``h2d_data``. A neighbour may advertise at most 31
credits for a channel out of the block, because the block's counters saturate
at 31.

6. Resets
---------

Each reset is asynchronous at the pin and clears both stages of a two-flop
synchronizer in its own domain. A domain is in reset as soon as its pin is low,
and its logic is reset at the first edge with the pin low, also after a low
pulse that no edge samples. The release takes effect two edges after the pin is
first sampled high. The rest of the logic uses the synchronized reset
synchronously, because no ASAP7 scan flop has an asynchronous reset. In
``test_mode`` the pins drive their domains directly. What the block does during
and after each reset is listed below (interface document, section 13).

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Reset
     - During
     - After
   * - ``rst_n``
     - The filter, both trackers, the counters, the credits and every register
       are cleared. Every ``*_valid`` and ``*_crd_rtn`` output is 0. The AHB
       slave answers every access with ERROR and ends an access caught in
       flight with ERROR.
     - The filter is written to zero for 256 cycles with every valid and
       credit output still 0. The first credit returns follow, no earlier
       than edge 258 after the release, on all inbound channels in the same
       cycle (on ``d2h_req`` only while CTRL.REQ_EN is 1). STATUS.INIT_DONE
       is then 1. An AHB access that starts 8 or more ``hclk`` cycles after
       the release completes normally.
   * - ``hrst_n``
     - Only the AHB bridge is reset. Settings, counters and the ``clk``
       domain's traffic are untouched. An access not yet issued into the
       ``clk`` domain is dropped, ``ahb_hreadyout`` is 1 and ``ahb_hresp`` is
       0. A write already issued may still complete, so it leaves the
       register with its old value or with the write's data.
     - No new access goes into the ``clk`` domain until the acknowledge of
       the old one reads low. An address phase sampled at any ``hclk`` edge
       with ``hrst_n`` high is held with wait states while the bridge leaves
       reset, and then completes or ends with ERROR. Its data phase ends
       within 12 ``hclk`` cycles.

``rst_n`` is the port's reset. It must be asserted together with the link
layer's reset (link down, device cache invalidated) and the fabric port's reset
of the credits, tags and snoops that it holds for this agent, while ``hclk``
and ``hrst_n`` carry on. After a low pulse that no edge samples a neighbour
can still sample a credit return that the block drove before the reset, so each
neighbour ignores the returns that it samples at the first three edges at which
it sees ``rst_n`` high. ``hrst_n`` may be asserted alone.


7. Power
--------

The supply pins are the block's own M8 and M9 straps, listed below from the
abstract of r35 and the grid settings. The abstract is the same as r34's.

.. list-table::
   :header-rows: 1
   :widths: 12 12 14 22 40

   * - Pin
     - Layer
     - Direction
     - Width, pitch (um)
     - Extent
   * - ``VDD``, ``VSS``
     - M9
     - vertical
     - 2.0, 4.8 for each net
     - 48 ``VDD`` straps with centres at x 8.072 to 233.672 and 49 ``VSS``
       straps at x 5.672 to 236.072, each from y 2.151 to 159.849
   * - ``VDD``, ``VSS``
     - M8
     - horizontal
     - 0.6, 3.6 for each net in the core, 0.6, 5.4 over the filter macros
     - 179 ``VDD`` and 180 ``VSS`` strap segments. The core's straps cross the
       core and stop at the edge of the filter rows, over which the denser
       straps run.

The grid is designed to be fed from bump pads on M9, assuming a staggered
40 um bump pitch with 16 um pads, with ``VDD`` and ``VSS`` alternating along
each row. The integrator must confirm the bumps. The bumps assumed over the
block are listed below (centres in block coordinates, 12 of each net).

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Net
     - x at y = 20 and 100 um
     - x at y = 60 and 140 um
     - Feed points
   * - ``VDD``
     - 20, 100, 180
     - 40, 120, 200
     - 40
   * - ``VSS``
     - 60, 140, 220
     - 80, 160, 240
     - 36

Each bump feeds the M9 straps of its net that pass under its pad, and these
feed points are the ones used by sign-off. ``make power-sources`` writes them
from the grid into ``signoff/cxlha_bumps.toml``, and ``make
power-sources-check``, part of ``make signoff`` and CI, fails when the
committed points differ from the grid's. It passed in r34.

The block's share of the static IR-drop budget is 3% of the supply on each
rail, counted from the bump feed points to the cell rails. Drop above the bumps
(package, bumps and any chip grid between them and the block) adds to it and
must come out of the chip's own share. In r34 the sign-off run read 16.6 mV on
``VDD`` (2.374%) and 15.3 mV on ``VSS`` (2.189%) at TT (0.7 V), with 71.1 mW
for the block on the workload's activity. The worst points are at the filter
macros of bank 0 (ways 2 and 3) for ``VDD`` and of bank 1 (ways 0 and 1) for
``VSS``. The block therefore meets its 3% share with 4.4 mV of margin on
``VDD`` and 5.7 mV on ``VSS``. The ten SRAM macros count for 47.6 mW of the
71.1 mW, 25.6 mW from their typical Liberty and 22 mW from the stated powers of
2.5 mW for each 256x64 and 1.0 mW for each 64x28, which the sign-off run adds.
The drop and power figures are estimates, because the macros' power is only
what their typical Liberty and the stated powers give.

8. Scan
-------

Full scan is stitched after placement into 16 chains. Chains 0 to 14 are on
``clk`` and chain 15 on ``hclk``, so no chain crosses a domain. The scan flop
is SDFHx1, which has only a QN output, so every chain inverts at each stage.
The chain lengths are listed below (15,271 flops in all). They are r34's, and
r35 keeps r34's placement and chains.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Chains
     - Clock
     - Flops each
   * - 0 to 13
     - ``clk``
     - 1,014
   * - 14
     - ``clk``
     - 1,013
   * - 15
     - ``hclk``
     - 62

Shifting needs ``test_mode`` = 1 and ``scan_en`` = 1 with both clocks at
100 MHz (10 ns). ``test_mode`` bypasses the reset synchronizers, so the reset
pins then drive the flops directly, and it holds every clock gate open, as
``scan_en`` does. Every port is timed at 30% of the 10 ns period from the
tester. The longest chain loads in 1,014 x 10 ns = 10.14 us. In functional
operation both test inputs must be 0, and ``rst_n`` must be asserted after
``test_mode`` falls and before functional operation resumes (interface
document, section 13.4).

The project's scan shift check passes on the final netlist of r34. It traces
all 16 chains (15,271 stages) and shifts a pattern through them at 10 ns, and
every bit is read back without error.

9. Eight instances
------------------

The processor has eight CXL x16 root ports and one ``cxlha`` in each, eight
instances of the same views. They share nothing, and each one needs its own
items below.

* A ``clk`` branch of its own root port that reaches the instance's southwest
  corner and is balanced as in section 4, and its own ``hclk``.
* Its own ``rst_n`` tied to its port's link-layer and fabric resets, and its
  own ``hrst_n`` and AHB select.
* Its own 12 ``VDD`` and 12 ``VSS`` bumps over the instance and its own 3% IR
  share. The eight draw about 8 x 71.1 = 569 mW on the workload's activity at
  TT (r34, estimate, section 7).
* 16 scan chains, 128 in all, unless the test controller joins them. The
  ``hclk`` chain of 62 flops is much shorter than the ``clk`` chains.

The views describe the block in R0, with the clock root at the southwest
corner. Each root port's floorplan must therefore bring its link layer to the
block's west edge, its fabric slice to the east edge and its clock spine to
the southwest corner. A mirrored instance would move the clock root to a corner
that the tree was not built for.

10. Open items
--------------

The sign-off run of r34 ended with SIGNOFF FAIL and 22 checks passed, among
them the bench, equivalence with the RTL, the crossings, the power grid, IR
drop and power. The checks of routing, DRC, LVS, slack, clocks and electrical
stay open against their rows in ``signoff/pending``, and the check of the
committed views failed because ``views/`` held r32's views. The project's scan
shift, four-state, SLVT and bump feed-point checks, the trace comparison and
the shape checks passed. The project's clock check (``make clock-check``) is
not part of ``make signoff`` and fails on both limits at both corners. The
floorplan check is not part of it either and was last run in CI.

The misses below stand in ``signoff/pending`` until they are closed, and every
figure above that depends on the route will change with the fixes.

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - Item
     - Figure and run
     - Effect on the views
   * - Routing
     - 25 router violations after the tenth pass of r34's route, which r35
       keeps. The sign-off routing check of r34 counts 25 markers, 7 of them
       short circuits. Twelve lie at x 85 to 88 um, y 80 to 90 um, beside the
       snoop tracker CAM's box where the second set of M5 straps begins, six at
       x 150 to 158 um, y 108 to 121 um, three at x 85 um, y 131 um, and four
       elsewhere.
     - The nets at these spots will be routed again, and their wiring and
       parasitics will change
   * - DRC
     - 2 markers beyond a stock block's on the GDS of r34, both M4.AUX.3 (M4
       may not bend), at x 85.11 and 85.22 um, y 85.06 um, in the route's spot.
       The kit's deck ran on 85 of the die's 425 windows.
     - The GDS is not manufacturable
   * - LVS
     - 3 shorts traced in the GDS of r34, ``VDD`` to three signal nets, ``VSS``
       to two and two signal nets to each other. They are the route's short
       circuits.
     - The GDS is not manufacturable
   * - Slack
     - Setup -165.9 ps at SS in r34 (1,244 endpoints), met at TT and FF. The
       worst path runs from ``alloc_res_victim_addr[0]`` to
       ``u_snoop.g_cam[2].row_addr[0]``. Hold -11.7, -14.6 and -20.5 ps at SS,
       TT and FF (4, 6 and 21 endpoints), at bits of the inputs
       ``fab_snp_addr`` and ``d2h_data_uqid``, and in scan shift also at
       ``rst_n`` and ``hrst_n``. The ECO stage changes threshold-voltage
       flavours only.
     - The models show port paths only, so the misses inside the block do not
       appear in them. The input hold misses appear as hold checks at those
       pins (section 5).
   * - Electrical
     - 4,456, 381 and 183 pins over the slew limit at SS, TT and FF in r34
       (worst 0.98 ns against 0.32 ns, a clock gate's enable), and 1 or 2 over
       the capacitance limit. No slew repair runs after the route.
     - The block needs slew repair before its timing figures hold
   * - Clocks
     - Clock slew up to 162.2 ps at TT against 60 ps in r34, on 557 of 15,281
       register clock pins. ``clk`` port-register skew 58.1 ps at SS (estimate)
       against 55.6 ps (1 of 6,824 port registers), within at TT and FF.
     - The port registers lie farther from the mean arrival that the budgets
       of section 5 refer to than the sign-off limit allows
   * - Clock check
     - ``clk`` insertion 558.5 ps and skew 138.9 ps at SS, 378.1 ps and
       108.8 ps at FF on the routed database, the same for r34 and r35, and
       559.5 ps and 131.9 ps at SS, 371.2 ps and 97.4 ps at FF at r34's tree
       stage, against 350 ps and 80 ps (estimates).
     - The insertion to balance against (section 4) is over its 350 ps cap
   * - Floorplan check
     - Utilization 50.61% of the fixed core at placement, against 52 +- 1%, in
       the CI run of commit 40ee4c9. The core is left as frozen, because
       narrowing it would take tracks from a route that does not yet close.
     - None, since the outline and pins are fixed

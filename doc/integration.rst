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

The block is not signed off. Its main figures from the latest sign-off run,
r30, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 44 30 26

   * - Figure
     - r30
     - Limit
   * - Router violations after the second routing pass
     - 34,303
     - none
   * - DRC items failing, markers beyond a stock block's
     - 23 of 26, 3,578
     - none
   * - LVS shorts
     - 1,298
     - none
   * - Setup slack at SS, functional mode
     - -255.3 ps
     - at least 0
   * - Hold slack at TT and FF
     - -6.7 ps, -23.3 ps
     - at least 0
   * - Mean ``clk`` arrival that the port budgets refer to, at SS, TT and
       FF (SS and FF estimates)
     - 446.7, 345.9, 289.8 ps
     - none
   * - ``clk`` port-register skew at SS, TT and FF (SS and FF estimates)
     - 68.9, 58.7, 53.2 ps
     - at most 55.6 ps
   * - ``clk`` insertion and skew over every sink at SS, run r28 (estimate)
     - 565.2 ps, 139.4 ps
     - at most 350 ps, 80 ps
   * - Static IR drop on VDD and VSS at TT (estimate)
     - 2.369%, 2.441%
     - at most 3%
   * - Power on the workload at TT (estimate)
     - 71.4 mW
     - none

Run r30 is the ``make signoff`` of commit cb2f2fc from an empty build folder,
with the bump feed points of commit bd11f41, and the committed views are its
own. Its detailed route is not closed, so every timing, clock and parasitic
figure in these notes comes from an unfinished route. The project's clock
check was not run on r30, and its figures are those of run r28, whose
placement, tree and route r30 reproduces exactly. Figures that rest on the
typical-only SRAM models are marked as estimates.

Run r31 (``make signoff`` from an empty build folder at ad0860f) changed
the M5 straps west of the payload macros. Run r32 (``make signoff`` at
2c9aadb, on r31's placement, tree and global route) ran the detailed route
to its tenth pass and is the latest run: its route leaves 162 violations
(27 LVS shorts), setup is -213.4 ps at SS, hold -41.0 ps at FF, clock slew
191.2 ps at TT and port skew 77.3 ps at SS (mean ``clk`` arrival 446.4 ps
at SS, 346.2 ps at TT, 290.4 ps at FF, estimates at SS and FF). The
committed timing models are r32's, and its abstract equals r30's. The
figures of these notes other than this paragraph are still r30's; the run
records of r31 and r32 give the difference.

The tree-stage clock figures quoted in section 4 (from r28) were measured
without the clock wires, which the flow and the project's clock check left
out of the estimate at that stage (run r32, section 4). Measured with them,
r32's tree reads 548.0 ps of insertion and 115.1 ps of skew at SS, and its
routed tree 576.2 ps and 154.6 ps at SS, 392.7 ps and 126.9 ps at FF
(estimates at SS and FF). The tree does not meet the block's limits before
routing either.

2. Hand-off views
-----------------

``make views`` writes the views below into ``build/pnr/views/``. The abstract
and the three timing models are also committed under ``views/``, each opening
with a line that names its generator, and the sign-off run compares them with
the ones just built.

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
a driving cell, because the parent's own driver would then be counted twice
and hide hold at the top. The models have scalar setup and hold checks,
clock-to-output tables over the output load, and ``min_clock_tree_path`` and
``max_clock_tree_path`` on ``clk`` and ``hclk``. They carry no derate, so the
parent applies its own OCV. Each model session checks that no port path passes
an SRAM macro, whose Liberty is typical-only. In r30 none does at any corner,
so no arc of the models rests on that Liberty. The views of a later run are
built with ``make views`` and copied into ``views/`` with ``make views-update``.

The trace comparison (``make trace-compare``) and the shape check (``make
shape-check``) of the rebanked filter are handed over with the views. Their
results are in the README.

3. Outline and pins
-------------------

The block is a rectangle of 240.894 x 160.596 um (r30, from the abstract), of
class BLOCK with its origin at the southwest corner. Signals use M1 to M7, and
M8 and M9 carry power. The abstract obstructs M1 to M7 over the whole block and
leaves each signal pin's track open, one spacing wide on each side and past the
pin's inner end, so that the parent reaches every pin from outside. M8 and M9
are not obstructed and hold only the supply pins (section 7).

Every signal pin is a rectangle 0.24 um deep at the edge. The pins by edge are
listed below, with the closest centre-to-centre spacing on each layer (r30).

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

The south pins are placed in the groups below (pin centres, r30).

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
x = 4.188 um by the root port's clock spine. The block's own tree starts at
the pin, which presents 12.5 fF at SS, 12.7 fF at TT and 13.0 fF at FF in the
r30 models. ``hclk`` enters next to it and drives only the AHB bridge. Both
run at 100 MHz in scan shift.

Inside the block the clock reaches its registers and macros as listed below.
The figures are the late rising arrival at every register and SRAM clock pin,
measured from the block's pin with an ideal edge there and without derate, in
the timing model sessions of r30 on its two-pass route. The latest arrivals
are the rising ``max_clock_tree_path`` values of the models, and the models'
rising ``min_clock_tree_path`` values of ``clk`` are 374.2 ps at SS, 290.2 ps
at TT and 243.3 ps at FF. The ten SRAM clock pins are among the ``clk``
sinks, and their load is the typical-only value at every corner, so the SS
and FF figures of ``clk`` are estimates.

.. list-table::
   :header-rows: 1
   :widths: 12 10 12 16 16 16 18

   * - Clock
     - Corner
     - Sinks
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
     - Skew (ps)
   * - ``clk``
     - SS, estimate
     - 15,223
     - 387.5
     - 438.7
     - 520.1
     - 132.6
   * - ``clk``
     - TT
     - 15,223
     - 300.5
     - 343.0
     - 414.6
     - 114.1
   * - ``clk``
     - FF, estimate
     - 15,223
     - 251.8
     - 289.1
     - 355.2
     - 103.4
   * - ``hclk``
     - SS
     - 68
     - 56.6
     - 58.2
     - 60.6
     - 4.0
   * - ``hclk``
     - TT
     - 68
     - 44.5
     - 46.0
     - 48.0
     - 3.5
   * - ``hclk``
     - FF
     - 68
     - 37.7
     - 39.2
     - 41.1
     - 3.4

The parent's tree must balance the block's ``clk`` pin against the
neighbours' registers by the mean insertion, so that the neighbours are clocked
with the block's registers. The port budgets of section 5 are referred to the
register nearest the mean ``clk`` arrival that the sign-off constraints
measure over the block's registers, midway between early and late arrival and
with the assumed BUFx8 driver at the pin. In r30 that mean is 446.7 ps at SS
(estimate), 345.9 ps at TT and 289.8 ps at FF (estimate). It moves by 157 ps
between SS and FF, so the offset is balanced with cells rather than wire. The
port registers of ``clk`` lie up to 68.9 ps from that mean at SS (estimate),
58.7 ps at TT and 53.2 ps at FF (estimate), against a limit of 55.6 ps
(section 10).

The block's own limits are 350 ps of insertion and 80 ps of skew over every
sink. The routed tree misses both, because the clock nets carry the detours of
the unfinished detailed route, and in r30 the global router also dropped the
non-default rule from three clock nets to relieve congestion. The statement
made here up to r31, that the tree meets both limits before routing, was
wrong: the tree-stage figures below left the clock wires out (see section 1
and run r32). The project's clock check, with the 5% late
derate and the assumed BUFx8 driver at the pin, read the figures below in run
r28, at the tree stage on placement parasitics and on the routed database with
its extracted parasitics. It was not run on r30, whose placement, tree and
route are those of r28. Its ``hclk`` figures were not recorded for r28, and the
model sessions' figures above stand for them.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Stage
     - Corner
     - ``clk`` insertion (ps)
     - ``clk`` skew (ps)
   * - Tree
     - SS, estimate
     - 341.7
     - 35.3
   * - Tree
     - FF, estimate
     - 199.7
     - 21.4
   * - Routed
     - SS, estimate
     - 565.2
     - 139.4
   * - Routed
     - FF, estimate
     - 380.2
     - 108.8

5. Port budgets and neighbours
------------------------------

The port budgets give the neighbour a share of the clock period, counted from
the clock edge at the block's register nearest the mean arrival. An input
budget is the longest time that the neighbour may take from that edge to the
block's pin, and an output budget is the longest time that the neighbour may
need from the pin to its own capture, setup included. The minimum delays are 0
on every port, so the block meets hold with any neighbour whose clock edge comes
no earlier than the block's mean arrival. The budgets and the drivers and loads
that the block was timed with are the following.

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
       with no hold check
     - BUFx2, 4 fF

Setup uncertainty is 30 ps and hold uncertainty 8 ps on both clocks. The
crossings between ``clk`` and ``hclk`` are all inside the block, behind
two-flop synchronizers, and no port is on a divided clock.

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

Each reset is asynchronous at the pin and passes a two-flop synchronizer in its
own domain, so assertion and release both take effect two edges after the pin
is first sampled. In ``test_mode`` the pins drive their domains directly. What
the block does during and after each reset is listed below (interface
document, section 13).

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
       domain's traffic are untouched. ``ahb_hreadyout`` is 1, ``ahb_hresp``
       is 0 and no access is taken.
     - No new access goes into the ``clk`` domain until the acknowledge of
       the old one reads low. An access in the first ``hclk`` cycle out of
       reset is held with wait states and then completes. An access caught by
       the reset may still complete in the ``clk`` domain.

``rst_n`` is the port's reset. It must be asserted together with the link
layer's reset (link down, device cache invalidated) and the fabric port's reset
of the credits, tags and snoops that it holds for this agent, while ``hclk`` and
``hrst_n`` carry on. After a reset of one or two edges a neighbour can still
sample a credit return that the block drove before it, so each neighbour
ignores the returns that it samples at the first three edges at which it sees
``rst_n`` high. ``hrst_n`` may be asserted alone.

7. Power
--------

The supply pins are the block's own M8 and M9 straps, listed below from the
abstract and the grid settings (r30).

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
     - 1.6, 10.8 for each net in the core, 0.8, 5.4 over the filter macros
     - 103 strap segments each across the core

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
committed points differ from the grid's. The points were regenerated for the
present M9 straps before r30's drop analysis.

The block's share of the static IR-drop budget is 3% of the supply on each
rail, counted from the bump feed points to the cell rails. Drop above the bumps
(package, bumps and any chip grid between them and the block) adds to it and
must come out of the chip's own share. On r30 the sign-off run read 16.6 mV on
``VDD`` (2.369%) and 17.1 mV on ``VSS`` (2.441%) at TT (0.7 V), with 71.4 mW for
the block on the workload's activity. The worst points are at the filter
macros of bank 0 (ways 2 and 3) for ``VDD`` and of bank 3 (ways 0 and 1) for
``VSS``. The block therefore meets its 3% share with 4.4 mV of margin on
``VDD`` and 3.9 mV on ``VSS``. The ten SRAM macros count for 47.6 mW of the
71.4 mW, 25.6 mW from their typical Liberty and 22 mW from the stated powers
of 2.5 mW for each 256x64 and 1.0 mW for each 64x28, which the sign-off run
adds. The drop and power figures are estimates, because the macros' power is
only what their typical Liberty and the stated powers give.

8. Scan
-------

Full scan is stitched after placement into 16 chains. Chains 0 to 14 are on
``clk`` and chain 15 on ``hclk``, so no chain crosses a domain. The scan flop is
SDFHx1, which has only a QN output, so every chain inverts at each stage. The
chain lengths of r30 are listed below (15,271 flops in all).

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

The project's scan shift check passes on the final netlist of r30. It traces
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
  share. The eight draw about 8 x 71.4 = 571 mW on the workload's activity at
  TT (estimate, section 7).
* 16 scan chains, 128 in all, unless the test controller joins them. The
  ``hclk`` chain of 62 flops is much shorter than the ``clk`` chains.

The views describe the block in R0, with the clock root at the southwest
corner. Each root port's floorplan must therefore bring its link layer to the
block's west edge, its fabric slice to the east edge and its clock spine to
the southwest corner. A mirrored instance would move the clock root to a corner
that the tree was not built for.

10. Open items
--------------

The sign-off run r30 ended with SIGNOFF FAIL and 21 checks passed, among them
the bench, equivalence with the RTL, the crossings, the power grid and power.
The IR drop check read 2.369% and 2.441%, within 3% on both rails, and failed
only because its row in ``signoff/pending`` had nothing left to fail, so the
row was removed. The check of the views in ``views/`` failed because they were
still r28's. With r30's views in their place, ``signoff run --only rebuilt``
passed on r30's build. The project's scan shift, four-state and SLVT
checks, the trace comparison and the shape checks passed. The project's clock
check and floorplan check are not part of ``make signoff`` and were not run on
r30.

The misses below stand in ``signoff/pending`` until they are closed, and every
figure above that depends on the route will change with the fixes.

.. list-table::
   :header-rows: 1
   :widths: 18 48 34

   * - Item
     - Figure on r30
     - Effect on the views
   * - Routing
     - 34,303 router violations after the second pass (87,252 after the
       first). The sign-off routing check counts 32,883 markers, 5,827 of
       them short circuits. The route stops after two passes so that the run
       fits the machine's memory (45.1 GB of 47 GB). 18,616 of the second
       pass's 31,336 reported markers lie west of x = 87 um, in and beside the
       box of the snoop tracker's CAM.
     - The wiring and parasitics are not final, and the timing figures of
       the models come from an unfinished route
   * - DRC
     - 23 of 26 items fail on the GDS, with 3,578 markers beyond a stock
       block's. The largest are M4 may-not-bend (973) and M4 spacing (699
       and 510). They are the kit deck's view of the route's remaining
       violations.
     - The GDS is not manufacturable
   * - LVS
     - 1,298 shorts traced in the GDS, among them ``VDD`` to ``VSS``, from the
       second pass's remaining short circuits.
     - The GDS is not manufacturable
   * - Slack
     - Setup -255.3 ps at SS (2,205 endpoints) in the functional mode, on the
       path from ``u_snoop.read_index`` into the ``fab_wdat_addr`` register,
       met at TT and FF. Hold -6.7 ps at TT (5 endpoints) and -23.3 ps at FF
       (123 endpoints), met at SS. The ECO stage that repairs them is not part
       of ``make signoff``.
     - The models show port paths only, so the misses inside the block do not
       appear in them
   * - Electrical
     - 5,732, 680 and 283 pins over the slew limit at SS, TT and FF (worst
       1.19 ns against 0.32 ns), and 1 to 2 pins over the capacitance limit.
       The nets carry the unfinished route's detours.
     - The block needs slew repair before its timing figures hold
   * - Clocks
     - Clock slew up to 219.5 ps at TT against 60 ps, on 604 of 15,281
       register clock pins. ``clk`` port-register skew 68.9 ps at SS
       (estimate) and 58.7 ps at TT against 55.6 ps (807 and 160 of 6,824
       port registers), within at FF.
     - The port registers lie farther from the mean arrival that the budgets
       of section 5 refer to than the sign-off limit allows
   * - Clock check
     - Run r28, routed and extracted: ``clk`` insertion 565.2 ps and skew
       139.4 ps at SS, 380.2 ps and 108.8 ps at FF, against 350 ps and 80 ps
       (estimates). At the tree stage the check reads 341.7 ps and 35.3 ps at
       SS, within both. Not run on r30.
     - The insertion to balance against (section 4) is over its 350 ps cap
   * - Floorplan check
     - Utilization 50.60% of the fixed core at placement, against 52 +- 1%, in
       the CI run of commit 6a618a9. The core is left as frozen, because
       narrowing it would take tracks from a route that does not yet close.
       Not run on r30.
     - None, since the outline and pins are fixed

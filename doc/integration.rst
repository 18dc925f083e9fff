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

The block is not signed off. The physical figures below come from run r26,
the ``make signoff`` of commit d60b06e from an empty build folder, unless a
figure names r27 or r28. The committed views (``views/``) are those of run
r28, the ``make signoff`` of commit 01d53b3, which holds the snoop tracker's
CAM in a taller placement region, pads every cell by one site and runs two
detailed routing passes; its pins and outline are the same as r26's. Run r28
changed these figures (runs/r28_cam_fill_and_padding.rst): clk insertion and
skew on the routed and extracted design 565.2 ps and 139.4 ps at SS, 380.2
ps and 108.8 ps at FF (r27: 797.7 and 299.6 ps, 550.8 and 237.7 ps; r26:
664.4 and 233.9 ps, 480.6 and 201.4 ps); mean clk arrival at the port
registers 446.8 ps at SS, 346.0 ps at TT and 289.9 ps at FF, port-register
skew 69.3 ps at SS; static drop 3.031% on VDD and 3.154% on VSS at 71.4 mW,
above the 3% budget (r26: 2.97% and 2.99%); setup -257.4 ps at SS and hold
-23.5 ps at FF. The detailed route of r28 stopped after the router's second
pass with 32,883 violations, so its wiring, parasitics and clock arrivals are
not final. The views are rebuilt from the final run with ``make views`` and
``make views-update``, and the figures here then follow that run's logs.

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
an SRAM macro, whose Liberty is typical-only. In r26 none does at any corner,
so no arc of the models rests on that Liberty.

The trace comparison (``make trace-compare``) and the shape check (``make
shape-check``) of the rebanked filter are handed over with the views. Their
results are in the README.

3. Outline and pins
-------------------

The block is a rectangle of 240.894 x 160.596 um (r26, from the abstract), of
class BLOCK with its origin at the southwest corner. Signals use M1 to M7, and
M8 and M9 carry power. The abstract obstructs M1 to M7 over the whole block and
leaves each signal pin's track open, one spacing wide on each side and past the
pin's inner end, so that the parent reaches every pin from outside. M8 and M9
are not obstructed and hold only the supply pins (section 7).

Every signal pin is a rectangle 0.24 um deep at the edge. The pins by edge are
listed below, with the closest centre-to-centre spacing on each layer (r26).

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

The south pins are placed in the groups below (pin centres, r26).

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
the pin, which presents 18.7 fF at SS in the r26 model. ``hclk`` enters next to
it and drives only the AHB bridge. Both run at 100 MHz in scan shift.

Inside the block the clock reaches its registers and macros as listed below.
The figures are the late rising arrival at every register and SRAM clock pin,
measured from the block's pin with an ideal edge there and without derate, in
the timing model sessions of r26 on its first-pass route. The ten SRAM clock
pins are among the ``clk`` sinks, and their load is the typical-only value at
every corner, so the SS and FF figures of ``clk`` are estimates.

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
     - 386.3
     - 467.3
     - 609.5
     - 223.3
   * - ``clk``
     - TT
     - 15,223
     - 303.1
     - 370.6
     - 507.4
     - 204.3
   * - ``clk``
     - FF, estimate
     - 15,223
     - 257.1
     - 315.8
     - 449.0
     - 191.9
   * - ``hclk``
     - SS
     - 68
     - 55.5
     - 58.0
     - 59.9
     - 4.3
   * - ``hclk``
     - TT
     - 68
     - 43.5
     - 45.8
     - 47.6
     - 4.2
   * - ``hclk``
     - FF
     - 68
     - 36.6
     - 38.9
     - 40.9
     - 4.3

The parent's tree must balance the block's ``clk`` pin against the
neighbours' registers by the mean insertion, so that the neighbours are clocked
with the block's registers. The port budgets of section 5 are referred to the
register nearest that mean. The offset moves by 152 ps between SS and FF, so it
is balanced with cells rather than wire.

The block's own limits are 350 ps of insertion and 80 ps of skew over every
sink at SS. The routed tree of r26 misses both (609.5 ps and 223.3 ps above),
because its route is the router's first pass and the clock nets lost their
non-default rule at global route. The tree itself meets them before routing.
On placement parasitics, with the 5% late derate and the assumed BUFx8 driver
at the pin, the project's clock check read the figures below at the tree stage
of r26, the same as r24's. On the routed database with its extracted
parasitics the same check reads 664.4 ps and 233.9 ps at SS, and 480.6 ps and
201.4 ps at FF (r24: 586.4 ps and 147.6 ps, 411.1 ps and 124.5 ps).

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Clock
     - Corner
     - Insertion (ps)
     - Skew (ps)
   * - ``clk``
     - SS, estimate
     - 308.4
     - 45.9
   * - ``clk``
     - FF, estimate
     - 182.6
     - 23.9
   * - ``hclk``
     - SS
     - 64.1
     - 1.2
   * - ``hclk``
     - FF
     - 37.2
     - 0.7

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
     - asynchronous, synchronized inside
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
abstract and the grid settings (r26).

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
     - 1.6, 5.4 for each net (committed views of run r28; the flow now
       draws 2.0, 4.8, run r29, and the views change with the next
       sign-off run)
     - 43 straps each, x 4.872 to 235.272, y 2.151 to 159.849
   * - ``VDD``, ``VSS``
     - M8
     - horizontal
     - 1.6, 10.8 for each net in the core, 0.8, 5.4 over the filter macros
     - 103 strap segments each across the core

The grid is designed to be fed at the bump pads on M9, assuming a staggered
40 um bump pitch with 16 um pads. The integrator must confirm the bumps. The
feed points used by sign-off are in ``signoff/cxlha_bumps.toml``, written by
``make power-sources`` from the grid.

The block's share of the static IR-drop budget is 3% of the supply on each
rail, counted from the bump feed points to the cell rails. Drop above the bumps
(package, bumps and any chip grid between them and the block) adds to it and
must come out of the chip's own share. The SRAM macros are counted at their
stated powers of 2.5 mW for each 256x64 and 1.0 mW for each 64x28, 22 mW in
all. On r26 the sign-off run read 20.8 mV on VDD (2.97%) and 20.9 mV on VSS
(2.99%) at TT (0.7 V), with 71.1 mW for the block on the workload's activity.
These figures are estimates, because the macros' power is only what their
typical Liberty and the stated powers give. They fit the 3% share with little
margin.

8. Scan
-------

Full scan is stitched after placement into 16 chains. Chains 0 to 14 are on
``clk`` and chain 15 on ``hclk``, so no chain crosses a domain. The scan flop is
SDFHx1, which has only a QN output, so every chain inverts at each stage. The
chain lengths of r26 are listed below (15,271 flops in all).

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
operation both test inputs must be 0.

The project's scan shift check passes on the final netlist of r26. It traces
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
* Its own bump feeds over the instance and its own 3% IR share. The eight
  draw about 8 x 71.1 = 569 mW on the workload's activity at TT (estimate,
  section 7).
* 16 scan chains, 128 in all, unless the test controller joins them. The
  ``hclk`` chain of 62 flops is much shorter than the ``clk`` chains.

The views describe the block in R0, with the clock root at the southwest
corner. Each root port's floorplan must therefore bring its link layer to the
block's west edge, its fabric slice to the east edge and its clock spine to
the southwest corner. A mirrored instance would move the clock root to a corner
that the tree was not built for.

10. Open items
--------------

The sign-off run on r26 (``make signoff``) ended with SIGNOFF FAIL and 22
checks passed, among them the RTL comparison, the IR drop and power. The
misses below stand in ``signoff/pending`` until they are closed, and every
figure above that comes from r26 will change with the fixes. Run r24, whose
global route counted on M3 tracks that did not exist, routed with fewer
violations and missed by less (setup -371.3 ps, hold -55.3 ps).

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Item
     - Figure on r26
     - Effect on the views
   * - Routing, DRC
     - 131,206 router violations after the first pass (the router's own
       count); the sign-off routing check reads 104,016 rule violations and
       23,632 shorts. The kit's DRC deck fails 27 of 30 items, 8,267 markers
       beyond a stock block's (M4 may-not-bend 2,400, M4 spacing 1,852 and
       1,011, M6 width 600, M6 bends 494).
     - The GDS is not manufacturable, and its parasitics hold the router's
       detours
   * - LVS
     - 2,182 shorts traced in the GDS, among them ``VDD`` to ``VSS``. The
       cause is the first-pass route.
     - The GDS is not manufacturable
   * - Slack
     - setup -498.4 ps at SS and -42.0 ps at TT in the functional mode, on
       the path from ``u_snoop.read_index`` to ``fab_wdat_addr``. Hold -82.4
       ps at SS, -94.2 ps at TT and -101.3 ps at FF in both modes. The ECO
       stage repairs them on the routed database, but its detailed route
       does not fit the machine's memory on this route.
     - The models show port paths only, so the misses inside the block do not
       appear in them
   * - Electrical
     - 7,648 pins over the slew limit at SS (worst 1.14 ns against 0.32 ns),
       2,152 at TT and 1,170 at FF, and 11 to 14 pins over the capacitance
       limit. The nets carry the first-pass route's detours.
     - The block needs slew repair before its timing figures hold
   * - Clocks
     - Clock slew up to 345.5 ps at TT on 673 register clock pins against
       60 ps, and ``clk`` port-register skew 118.3 ps at SS against 55.6 ps.
       The project's clock check reads 664.4 ps of insertion and 233.9 ps
       of skew at SS on the extracted route, against 350 ps and 80 ps.
     - The insertion to balance against (section 4) is over its 350 ps cap

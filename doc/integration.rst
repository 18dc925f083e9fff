==============================
paxton-cxlha integration notes
==============================

1. Design
---------

paxton-cxlha is the CXL.cache host agent of one x16 root port. It sits between
the port's CXL.cache link layer on the west and the host fabric port's agent
slice on the east, keeps an inclusive snoop filter of the device cache, and
answers or forwards the host's snoops. It is delivered as one hard block,
``cxlha``, on ASAP7, closed at 900 MHz. The ports and the behaviour seen at them
are specified in the interface document (paxton-cxlha ports, protocols and
registers), and the structure and physical plan in the design specification.

2. Instances
------------

A processor has eight CXL x16 root ports and one ``cxlha`` instance in each,
eight in all. The instances share nothing. Each one has its own link layer,
its own fabric port slice, its own clocks and resets and its own AHB select.
The block is a rectangle of about 200 x 133 um (1.5:1) with ten SRAM macros
inside. The outline is fixed at RTL freeze from the measured area and is not
yet measured.

3. Clocks and resets
--------------------

The clock and reset pins are connected as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Pin
     - Connection
   * - ``clk``
     - 900 MHz from the root port's clock spine, entering at the block's
       southwest corner. The block's own tree starts there. The driver is
       assumed to be a BUFx8 with 4 fF of load outside the block.
   * - ``hclk``
     - The 400 MHz fabric clock of the AHB segment, asynchronous to ``clk``.
       Only the AHB bridge uses it.
   * - ``rst_n``
     - The root port's reset. It must be asserted together with the link
       layer's reset (link down, device cache invalidated) and the fabric
       port's reset of the credits, tags and snoops that it holds for this
       agent. It is synchronized inside the block.
   * - ``hrst_n``
     - The AHB segment's reset, synchronized inside the block. It resets only
       the bridge, so it may be asserted alone.
   * - ``test_mode``, ``scan_en``
     - 0 in functional operation, both 1 in scan shift, where both clocks run
       at 100 MHz.

No port of the block is on a divided clock. Every crossing between ``clk`` and
``hclk`` is inside the block, behind two-flop synchronizers.

After ``rst_n`` the block initializes its filter for 256 ``clk`` cycles and
then returns its credits. Software can see the end of that in STATUS.INIT_DONE.
The link layer and the fabric port start returning their own credits only after
they have seen this first return (section 6).
While the clk domain is in reset the AHB slave answers every access with
ERROR.

4. Pin edges
------------

The pins are placed on the edges of the data flow. The counts below are taken
from the top-level port list, and the pin coordinates are not yet measured.

.. list-table::
   :header-rows: 1
   :widths: 14 46 14 26

   * - Edge
     - Pins
     - Count
     - Neighbour
   * - West
     - ``d2h_*``, ``h2d_*``
     - 1,222
     - CXL.cache link layer, abutted
   * - East
     - ``fab_*``
     - 1,254
     - Host fabric port, across a channel
   * - South
     - ``ahb_*``, ``scan_*``, ``test_mode``, ``hclk``, ``hrst_n``,
       ``rst_n``, and ``clk`` at the southwest corner, all in x 0 to 85 um
     - 124
     - AHB segment, test controller, clock spine

Signals use M1 to M7, and M8 and M9 carry power, so the block's pins are on M7
and below. The port budgets assume the link layer abutted (390 ps of the
1.111 ns cycle at either end), the fabric across a channel (555 ps), and the AHB
segment at 1.1 ns of its 2.5 ns cycle. The link pins are timed with a BUFx4
driver and 3 fF of load, the fabric pins with a BUFx4 and 15 fF, and the AHB,
test and reset pins with a BUFx2 and 4 fF.

5. Obligations of the neighbours
--------------------------------

The fabric port's agent slice must keep the contract of the interface document,
section 9.1, which the block's protocol model check assumes. In short the fabric
completes a read no later than any snoop that it orders after that read, sends
the data with or after the completion, keeps at most one snoop to a line
outstanding, answers a snoop that crosses this block's write-back with RspI and
takes the data from the write-back, orders a write-back ahead of a later read
and a later snoop response of its line, and echoes the tag and CQID of every
read. When a snoop of a line reaches ``fab_snp`` before the completion of a
read of that line, the fabric sends the read's completion and data only after
it has received the snoop's response and data. It never holds a read for the
response to a snoop that it ordered after the read.

The link layer must deliver the H2D transfers of one line to the device in the
order in which the block sends them, across ``h2d_req``, ``h2d_rsp`` and
``h2d_data`` (interface document, section 9.2).

The fabric port must also reset its state for this agent with ``rst_n``, and it
must not send a snoop before the block has returned a ``fab_snp`` credit.

6. Credits
----------

The block's advertised credits are fixed in the design. They are returned on
the ``*_crd_rtn`` pins after reset, so nothing in the block is programmed for
them. The neighbours' credit counters for these channels start at 0 after
``rst_n`` and count the returns.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Channel into the block
     - Credits
     - Note
   * - ``d2h_req``
     - 8
     - Returned only while CTRL.REQ_EN is 1 (reset value 1)
   * - ``d2h_rsp``
     - 8
     -
   * - ``d2h_data``
     - 4
     -
   * - ``fab_cmp``
     - 8
     -
   * - ``fab_snp``
     - 8
     -
   * - ``fab_rdat``
     - 4
     -

For the six channels out of the block (``h2d_req``, ``h2d_rsp``,
``h2d_data``, ``fab_req``, ``fab_srsp``, ``fab_wdat``) the neighbours set the
credits by returning them after reset. The block counts at most 31 a channel,
so a neighbour must not advertise more than 31. For the full rate of one line
every two cycles, each neighbour should advertise at least half its credit loop
in cycles, rounded up. For a 5-cycle loop that is 3.

The link layer must not return its first credit before it has seen the block's
first return on a ``d2h_`` channel, nor the fabric port before the block's
first return on a ``fab_`` channel. The block's counters leave reset at an edge
that the neighbours cannot see, and a credit returned before it is lost until
the next ``rst_n`` (interface document, sections 3.3 and 13.2). The
``d2h_rsp``, ``d2h_data``, ``fab_cmp``, ``fab_snp`` and ``fab_rdat`` returns
come whatever the setting of CTRL.REQ_EN.

The only settings are CTRL.REQ_EN, which stops the device's requests by
withholding ``d2h_req`` credits, and CTRL.CNT_EN, which enables the event
counters. Both are 1 after reset.

7. Power
--------

The block's limit for static IR drop is 3% per rail, measured with the grid fed
at points across the bump pads on M9. The estimate assumes a staggered 40 um
bump pitch with 16 um pads, which the integrator must confirm. Any drop in the
levels above the block adds to the block's own, so the chip's budget must leave
the block its 3%. The macros are counted at 2.5 mW for each of the eight
256x64 and 1.0 mW for each of the two 64x28, 22 mW in all. The cell power and
the IR figures are not yet measured.

8. Hand-off views
-----------------

The hand-off views are built by make from the block's own checkout and the
installed tools. Each view and its source are listed below. None has been built
yet, and every figure in them is not yet measured. Timing that rests on the
typical-only SRAM models is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - View
     - Made from
   * - GDS
     - The routed and filled database, merged with the ASAP7 cell and SRAM
       layouts.
   * - LEF
     - An abstract of the routed database with the outline, pins on M7 and
       below, and obstructions up to M7, with M8 and M9 left for the power
       connection.
   * - Liberty
     - A timing model extracted from the routed design with its parasitics at
       the SS corner, for the ``func`` mode.
   * - Netlist
     - The final Verilog netlist of the routed database, with scan chains and
       clock tree, holding only fakeram_256x64 and fakeram7_64x28 macros.
   * - SPEF
     - Parasitics extracted from the routed database.
   * - SDC
     - The block's constraints by mode (``func`` and ``shift``), arranged by
       clock and interface, with the port budgets of section 4.

The trace comparison and the shape check of the rebanked filter are handed over
with the views. Neither has been run yet.

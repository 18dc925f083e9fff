=====================================================
r22: crossing table, unit regions and a leaner netlist
=====================================================

1. Runs
-------

Every trial starts from the register-keeping netlist of r21 (RTL 99c22ab,
82,299 standard cells) and the fixed outline, and runs global placement with
the committed settings (density 0.50, routability-driven). The regions were
made by the script ``scripts/place_regions.py`` of commit 7f5566a, which
created one OpenDB region and group for each unit before global placement and
removed them after it. Each placement was then routed globally from a scratch
script, 4 to 6 threads, on M2 to M7 with a flat adjustment of 0.25 on every
layer, no region adjustments, the clock rules dropped and 5 extra iterations.
Repair, scan stitching and the clock tree were not run, so the overflow
figures compare placements with each other and not with a routing stage.

2. Crossing table of the present placement
-------------------------------------------

``make crossing-table`` (``scripts/crossing_table.py``) labels each cell with
its unit and counts the nets that cross each vertical cut of the placed
design. Registers keep their unit's instance name through flat synthesis;
logic joins the unit whose registers it feeds and then the unit that holds
most of the registers of its fan-in cone, so that a read-out multiplexer goes
with the registers it reads. A net counts under its driver's unit and the
unit of most of its loads beyond the cut. The table below is r21's placed
database (``3_place.odb``), with the four largest unit pairs at each cut.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - x (um)
     - Nets
     - Largest pairs
   * - 20
     - 3,940
     - tracker 1,202, snoop 1,174, read 527, write 527
   * - 40
     - 5,496
     - snoop 1,958, tracker 1,452, read 526, write 522
   * - 60
     - 6,322
     - snoop 1,980, tracker 1,939, snoop-tracker 644, read 545
   * - 70
     - 6,470
     - tracker 2,175, snoop 1,933, snoop-tracker 605, write 559
   * - 80
     - 6,358
     - tracker 2,175, snoop 1,906, snoop-tracker 591, write 565
   * - 100
     - 5,599
     - snoop 1,895, tracker 1,604, write 561, read 535
   * - 120
     - 3,969
     - snoop 1,602, write 553, read 536, tracker 422
   * - 160
     - 2,726
     - write 563, filter 561, snoop 547, read 454
   * - 200
     - 1,808
     - write 624, read 545, tracker 174, snoop 153
   * - 230
     - 1,745
     - read 829, write 720, fabric 82, snoop 52

The data path crosses every cut with about 1,060 nets, as planned. The two
trackers are spread over most of the width: the 10th to 90th percentile of
their cells runs from x = 21 to 165 um (snoop) and 15 to 169 um (request
tracker), and their own nets make two thirds of the cut at x = 60 to 80 um.
By half-perimeter wire length on the global placement, counted from the cell
origins over the signal nets without clock, scan enable and resets, the snoop
engine has 428,000 um and the request tracker 327,000 um of 1,150,000 um,
and the address registers of the two CAMs alone drive 68,000 um of horizontal
wire.

3. Unit regions
---------------

The regions followed the data flow: link at the west edge, the request
tracker and the snoop tracker in full-height columns west of the filter, the
filter's logic in the compare channels and the west of the centre band, the
write buffer in the east of the centre band and the read buffer in a
full-height column at the fabric edge. Each was sized for its cells at 40 to
48% against the placement density of 50%.

.. list-table::
   :header-rows: 1
   :widths: 8 50 14 14 14

   * - Trial
     - Regions
     - Placer's wire length (um)
     - Total overflow
     - Horizontal usage M2, M4, M6
   * - r21
     - none
     - 1,267,000
     - 33,617
     - 73%, 73%, 65%
   * - r22a
     - trackers x 11.8 to 63.8 and 63.8 to 117.9 um, write and read
       buffers; logic labelled by the registers it feeds
     - 1,443,000
     - 61,364
     - 75%, 79%, 75%
   * - r22b
     - as r22a, logic labelled by its fan-in registers
     - 1,372,000
     - 50,046
     - 71%, 74%, 63%
   * - r22d
     - both trackers as one array: request tracker control, four slices of
       ten address bits of both CAMs, snoop tracker control
     - 1,730,000 at the stop
     - not routed
     - not routed
   * - r22e
     - every unit, the snoop tracker reaching into the centre band, regions
       at 40 to 45%
     - 1,451,000
     - 172,871
     - 77%, 81%, 70%

In r22a the read-out multiplexer of the snoop tracker's addresses, labelled
with the write buffer that its result feeds, sat in the write region, and
1,701 nets crossed x = 120 to 160 um. Labelling by fan-in (r22b) brought that
down to 89 and took the trackers' horizontal wire from 497,000 to 310,000 um,
but the filter's cells outside any region were pushed into the 8 um strip at
the west edge, and the overflow gathered in x = 30 to 100 um, where the two
trackers now held all their logic at the density limit, while the centre band
east of x = 120 um had none. In r22d the global placer stopped with

::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
   resulting in an invalid step length (Inf or NaN).

after 2,510 iterations, with the overflow held at 0.10 to 0.13 in the slice
columns, which were 9 to 12 um wide. In r22e the snoop tracker's region
reached into the centre band, and every unit had a region of its own; the
overflow tripled over r22b.

4. Diagnosis and decision
-------------------------

Fencing the units shortens the trackers' wires, but it costs 8 to 35% of the
total placement wire, and it puts the trackers, which hold two thirds of the
design's wire, into the west half at full density. Without regions the placer
spreads them into the centre band and uses its tracks. None of the four
variants came near the placement without regions, so the regions were taken
out of the flow (commit cce5c02), and the crossing table stays as a report.

5. Fewer duplicated cells
-------------------------

The synthesis mapped each cone twice, the second time with ABC's delay
restructuring (``&syn2``, ``&if -g -K 6``, ``&synch2``, ``&nf``), which
duplicates logic to cut fanout. Mapped once, the netlist has 73,673 standard
cells in place of 81,854 (section 14.1 of the plan), at 42 to 54 ps less
slack on the request tracker's read select before placement. No RTL changed. The same global
placement and global-route trial as above, without regions:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Netlist
     - Standard cells
     - Placer's wire length (um)
     - Total overflow
     - Horizontal usage M2, M4, M6
   * - two rounds, 4 fF load (r21)
     - 82,299
     - 1,267,000
     - 33,617
     - 73%, 73%, 65%
   * - two rounds, 1 fF load (r22)
     - 81,854
     - 1,356,000
     - 58,418
     - 77%, 77%, 77%
   * - one round, 1 fF load (r22f)
     - 73,673
     - 1,132,000
     - 21,006
     - 67%, 66%, 63%

The one-round netlist needs 12% less wire in the global route (2.59 against
2.95 million units) and has the lowest overflow of every trial. The overflow
that is left lies at x = 110 to 140 um, over the west column of filter
macros and its compare channel, where only M6 runs horizontally over the
macros, and no longer in the west half. The synthesis maps once from the
commit of this record on, and run r23 takes that netlist through the flow.
Placed, the one-round netlist of r22f reads a worst slack of -75.9 ps (TNS
-93.9 ps), against -20.6 ps for r21; its worst path is the request search
address broadcast, 590 ps of buffers before the compare.

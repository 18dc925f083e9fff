=====================================================================
r34 and r35: a whole make signoff, the routed ECO, and split clock gates
=====================================================================

1. What was run
---------------

Run r34 is ``make signoff THREADS=12`` from an empty build folder at commit
e86463f, which carries the clock wires in the tree-stage estimates (d38f15a),
0.6 um M8 straps (40ee4c9) and timing repair at global route (e86463f). It
took 4 hours 31 minutes (make under /usr/bin/time, from 04:41) on the machine's 15 cores. Run
r35 is ``make signoff THREADS=12`` at commit ad1e28b on a copy of r34's build
folder up to the detailed route: make redid the new ECO stage and everything
after it. Trials r34a to r34c tried the clock tree on r34's placement, and
trial r34d ran the ECO stage on r34's routed database before it was
committed.

Stage times of r34 (seconds, from the flow's own timing files):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Stage
     - Time (s)
     - Note
   * - Synthesis
     - about 60
     - one-round synthesis, 73,937 cells
   * - Floorplan to placement
     - 415
     - 3_3_place 215 s
   * - Clock tree and its repair
     - 468
     - 4_4_repair 354 s
   * - Global route with repair
     - 707
     - 5 overflowed edges before repair, 0 after
   * - Detailed route, 12 threads
     - 10,587
     - peak 43.0 GB in the router's report, 43.9 GB resident
   * - Final, GDS, views
     - 645
     -
   * - Own checks and the two required results
     - about 1,900
     - trace comparison builds most of it
   * - Sign-off run
     - about 1,400
     - SIGNOFF FAIL, 22 passed

The detailed route ran its ten passes (0 to 9) as in r32, with fewer
violations after each:

.. list-table::
   :header-rows: 1
   :widths: 12 22 22 22

   * - Pass
     - r32, after the pass
     - r34, after the pass
     - r34 time (min)
   * - 0
     - 76,585
     - 69,994
     - 30.0
   * - 1
     - 25,059
     - 23,304
     - 40.5
   * - 2
     - 22,538
     - 20,513
     - 40.1
   * - 3
     - 2,767
     - 2,179
     - 25.7
   * - 4
     - 690
     - 401
     - 10.5
   * - 5
     - 361
     - 143
     - 5.5
   * - 6
     - 232
     - 67
     - 3.5
   * - 7
     - 187
     - 32
     - 10.7
   * - 8
     - 184
     - 25
     - 4.2
   * - 9
     - 162
     - 25
     - 3.7

2. Results of r34
-----------------

The flow's own lines::

    route: clock rule kept on 232 trunk nets, dropped from 0
    route: 5 overflowed edges at global route
    route: global route: slow setup -94.5 ps (TNS -21627.2), hold -0.4 ps (TNS -0.4); fast setup 130.1 ps (TNS 0.0), hold -12.8 ps (TNS -331.4)
    route: 0 overflowed edges after repair
    route: after repair: slow setup -40.4 ps (TNS -1390.2), hold 12.5 ps (TNS 0.0); fast setup 151.1 ps (TNS 0.0), hold -2.6 ps (TNS -6.4)
    route: 25 router violations, 0 antenna violations, 0 unrouted nets
    finish: slow setup -165.9 ps (TNS -56712.3), hold 22.4 ps (TNS 0.0); fast setup 61.9 ps (TNS 0.0), hold -0.4 ps (TNS -0.4)

The sign-off run ended ``SIGNOFF FAIL cxlha (not signed off): 22 passed;
failed: rebuilt; open: routing, drc, lvs, slack, clocks, electrical``.
``rebuilt`` failed because the committed views were r32's. Against r32:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - r32
     - r34
   * - Sign-off routing markers (shorts)
     - 153 (49)
     - 25 (7)
   * - DRC markers beyond a stock block's
     - 572 (M6.W.2 456, V7.M7.EN.1 97)
     - 2 (M4.AUX.3 at 85.1, 85.06 um)
   * - LVS shorts
     - 27
     - 3
   * - Setup at SS (endpoints)
     - -213.4 ps (2,115)
     - -165.9 ps (1,244)
   * - Hold at SS, TT, FF
     - -10.9, -24.0, -41.0 ps
     - -11.7, -14.6, -20.5 ps (4, 6, 21 endpoints)
   * - Pins over slew at SS, TT, FF
     - 5,005, 444, 170
     - 4,456, 381, 183
   * - Clock slew at TT
     - 191.2 ps (601 pins)
     - 162.2 ps (557 pins)
   * - clk port-register skew, worst
     - 77.3 ps at SS
     - 58.1 ps at SS (1 register over 55.6 ps)
   * - Static IR drop, worst rail
     - 2.442%
     - 2.374% (VDD), 2.189% (VSS)
   * - Placed cells
     - 90,449
     - 90,009

The remaining routing markers sit at x = 85 to 88 um, y = 85 to 131 um (the
edge of the snoop tracker CAM's box, where the second M5 strap set begins)
and at x = 150 to 158 um, y = 108 to 121 um. The M6 landings of the M5-to-M8
stacks are now 0.6 um tall, and neither M6.W.2 nor V7.M7.EN.1 is reported. A
grid-only run of the kit's deck on r34's power grid (upper metals and vias)
found no marker of either class, and on a rebuild of r32's grid it found
2,448 M6.W.2 markers and, in windows cut as the sign-off run cuts them, the
V7.M7.EN.1 markers at r32's places: r32's M7-to-M8 arrays had 21 cuts over a
20-cut M6-to-M7 landing, so the end cuts had no M7 enclosure. Under the 0.6
um straps both arrays have 8 cuts. pdngen also dropped 16 VSS stacks
(PDN-0195) where the core M8 straps end against the filter rows' halo at x =
117.3 um; the sign-off IR check passed with them gone.

The worst setup path at SS runs from the register ``alloc_res_victim_addr``
into a snoop CAM row. The hold misses are input paths from ``fab_snp_addr``
into the snoop queue and, in shift, ``rst_n`` into the reset synchronizer:
the port budgets refer to the mean clock arrival (448.8 ps at SS), and these
registers are clocked up to 60 ps after it.

The project's clock check, on the final database with its extracted
parasitics and at the tree stage on placement estimates with the clock
wires:

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Stage
     - Corner
     - clk insertion (ps)
     - clk skew (ps)
   * - Tree (4_cts)
     - SS
     - 559.5
     - 131.9
   * - Tree (4_cts)
     - FF
     - 371.2
     - 97.4
   * - Routed
     - SS
     - 558.5
     - 138.9
   * - Routed
     - FF
     - 378.1
     - 108.8

The routed check was run after the ECO stage of r35 had been made in r34's
build folder by mistake (a ``make clock-check`` at ad1e28b rebuilt the final
database there). The ECO changes no clock cell or wire, so the figures are
those of both runs. r34's sign-off report was written before and is
unchanged.

3. The clock tree (trials r34a to r34c)
---------------------------------------

Each trial ran the tree stage on r34's placement and read the late rising
arrival at every register and SRAM clock pin at SS on placement estimates
with the clock wires. In r33a's tree the latest sink, a snoop CAM row, came
at 506.7 ps: 87.7 ps to the root buffer in the middle of the die, 257 ps
through the trunk (four of its buffers the builder's own delay buffers), 36
ps in the clock gate, 66 ps in two buffers of the gate's own tree and 52 ps
in the last wire, whose slew was 157 ps. 91 of the 107 clock gates clock
registers spread over more than 60 um: a snoop CAM entry's 48 registers over
up to 200 um, the read data's output gate 526 registers over 389 um.

.. list-table::
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - Trial
     - Change
     - clk min to max (ps)
     - Skew (ps)
     - Clock cells
   * - r34 (flow)
     - none, tree stage after repair
     - 427.5 to 559.5
     - 131.9
     - 1,221 (tree)
   * - r34a
     - each gate copied for every group of at most 32 registers within 40 um
       (``scripts/clock_gate_split.py``); 107 gates became 817
     - 433.3 to 474.7 (after repair)
     - 41.5
     - 3,124
   * - r34b
     - as r34a, and ``-delay_buffer_derate 0``
     - 384.1 to 470.2 (tree only)
     - 86.0
     - the same as r34a: the option is stored but not used by this OpenROAD
   * - r34c
     - as r34a, and ``-no_insertion_delay``
     - 262.1 to 440.1 (tree only)
     - 178.0
     - 2,867

r34c shows the natural latencies: the ungated register tree 262 to 324 ps,
the gated branches 331 to 440 ps, and the builder's balancing delays the
register tree by about 135 ps (five delay buffers ahead of its root) to meet
the gated branches. Splitting the gates brings the skew within the limit at
the tree stage, and it does not bring the insertion near 350 ps. Setup at
r34a's tree stage read -86.3 ps at SS on input-port paths, whose launch
refers to a register clocked late. The split is committed in e9ac7c6 and
has not been routed; a run from the placement on is the next step.

4. The routed ECO (trial r34d and run r35)
------------------------------------------

The ECO stage of r32 rerouted the nets that repair changed, and the router
then visited every clip of the die (12.6 minutes for a tenth of one pass).
Every threshold-voltage flavour of an ASAP7 cell has the same layout apart
from its implant layer (the L, R and SL LEFs differ only there), so a swap
of flavour needs no placement and no routing. ``flow/pnr/eco.tcl`` now moves
each cell of a failing setup path at SS to the next faster flavour where
hold through it keeps 15 ps, then on each path that misses hold moves the
cell with the most setup slack to the next slower flavour, and stops with an
error if any cell was added, moved or removed or a net changed. Its settings
are in ``flow/pnr/eco_settings.tcl``, and it is a prerequisite of the final
stage.

``repair_timing -sequence vt_swap`` crashed in the first swap with signal 11
in ``grt::GlobalRouter::addDirtyNet``, called from ``dbInst::swapMaster``,
because it asked the global router, which is not set up on a database read
from disk. The swaps are therefore made with ``replace_cell``. A first loop
also crashed (signal 11 in ``PathExpanded::expand``) when it asked a pin's
slack while walking the paths that ``find_timing_paths`` had returned; the
paths' pins are now listed before any slack is read.

Trial r34d on r34's routed database, 4 threads, 5.7 minutes, 5.2 GB::

    eco: routed: slow setup -165.9 ps (TNS -56712.3), hold 22.4 ps (TNS 0.0); fast setup 61.9 ps (TNS 0.0), hold -0.4 ps (TNS -0.4); pins over slew 4456, over capacitance 2
    eco: setup round 0, 3585 swaps: slow setup -124.9 ps (TNS -9517.3), ...
    eco: setup round 7, 10 swaps: slow setup -124.9 ps (TNS -7225.2), ...
    eco: flavour swaps: L to SL 3908, R to L 78, R to SL 1

The hold rounds found no cell to swap. The worst path left at SS is an input
port path (``fab_cmp_valid`` into ``u_tracker.read_select``) whose launch
refers to a gated CAM register clocked at 530 ps while the capture register
is clocked at 401 ps (early), and whose data passes an OR4 driving 30.9 fF
with 147 ps of slew. Neither is a matter of flavour: the first is the tree's
skew, the second a size that only a placement change can give.

Run r35 (``make signoff`` at ad1e28b on r34's route):

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - r34
     - r35
   * - Setup at SS (endpoints)
     - -165.9 ps (1,244)
     - -89.0 ps (142, 5.35 ns in all)
   * - Hold at SS, TT, FF
     - -11.7, -14.6, -20.5 ps
     - -11.7, -14.6, -20.5 ps (4, 6, 24 endpoints)
   * - Pins over slew at SS, TT, FF
     - 4,456, 381, 183
     - 4,078, 359, 178
   * - SLVT share
     - 1.49%
     - 5.84%
   * - Static IR drop, worst rail
     - 2.374%
     - 2.37% (VDD), 2.19% (VSS)
   * - Power on the workload at TT
     - 71.1 mW
     - 71.2 mW
   * - Sign-off
     - FAIL, 22 passed
     - FAIL, 21 passed (routing, DRC and LVS broken by the ECO, below)

r35's worst setup path at SS runs from ``u_tracker.free_high_index`` into
the enable of a tracker CAM entry's clock gate. Hold did not change: the
misses are the input paths of section 2, which the flow's own timing did not
see (it read -0.4 ps at FF), so the ECO's hold rounds had nothing to swap.

r35 also broke its own layout. Its sign-off run found 14 M2 wires of the
database missing from the GDS and new DRC classes beyond a stock block's
(V1.M2.EN.2 17,634, M3.S.6 2,810, M2.S.6 531, M4.S.2 10, V1.S.3 10, beside
r34's two M4.AUX.3) and 26 of 30 routing items failing (Corner_Spacing alone
2,132 on M2, 12,803 on M3, 6,039 on M4), all at the router's patches. The ECO session saved its
database after extracting parasitics, and extraction drops the router's
patches from the session (``finish.tcl`` already wrote its database before
extraction for that reason): the routed database decodes to 8,898,294 wire
shapes and r35's ECO database to 3,619,510. Commit 32d50f8 has the ECO write
its swap list and ``scripts/eco_apply.py`` make the swaps on the routed
database, failing if a swap is more than a change of flavour or if the wires
change. On r35's list of 3,987 swaps every wire shape came through, and a
swap of a BUFx2 to an INVx1 failed as it should. The fix has not been through
a sign-off run, so r35's DRC and LVS results are not those of a correct
ECO; r34's route, DRC and LVS figures stand, and r35's timing figures are
read on parasitics of nearly the same wires.

5. Not run or not checked
-------------------------

- r34a's split gates were not taken through global or detailed routing.
- The grid-only DRC trial ran the kit's deck on the upper metals and vias
  only, and on three windows cut as the sign-off run cuts them.
- The ECO's hold rounds have not yet swapped a cell on a real miss: in r34d
  and r35 the flow's timing saw only -0.4 ps at FF, while the sign-off runs
  read -20.5 ps on input-port paths.
- The fixed ECO (32d50f8) and the split clock gates (e9ac7c6) have not been
  through ``make signoff``, and no whole run has yet included both.

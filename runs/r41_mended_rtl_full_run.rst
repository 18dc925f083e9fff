=====================================================================
r41: the mended RTL of main from an empty build folder
=====================================================================

1. What was run
---------------

r41 lays out the RTL on main, whose ``rtl/`` equals 9699a8b's (every mend
of issue 47), with the flow of 79f60dc: a stopped repair pass stops the
detailed route's second stage, and the repair passes begin at the clip
offset of -1. The checkout was main at 0a9f2f5, whose ``flow/`` differs
from 79f60dc's only in two comments of the detailed route's settings and
script. The machine was new, so the build folder began empty. The stages
ran as separate make calls from 01:37 UTC on 27 December: ``make synth
THREADS=8``, ``make global-route THREADS=8``, ``make detailed-route
THREADS=8`` (router on 14 threads), then the stages after the route and
the stages after it, which were to run once the route's second stage had
written its database. That stage stopped (section 4), so nothing after the
detailed route ran, and r41 has no sign-off run. The trace comparison's
builds and runs went beside the stages up to the route (``make
trace-compare trace-compare-selftest THREADS=4``). The twelve runs passed
(section 5); the selftest's build was ended at 04:11 UTC, when the router's
pass 1 left less than 300 MB of memory free, and made again after the
route had stopped; the selftest then passed.

2. Stage times
--------------

This machine ran the stages to global route about 1.7 times as slow as
r40's, and the router's passes 1.2 to 1.4 times as slow:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Stage (s)
     - r40
     - r41
   * - Placement (``3_3_place``)
     - 289
     - 428
   * - Tree stage repair (``4_4_repair``)
     - 639
     - 709
   * - Global route (``5_1_groute``)
     - 1,156
     - 2,364
   * - Pass 0 (``5_2_1_full``), whole stage
     - 2,541 (router)
     - 3,178
   * - Pass 1 (in ``5_2_route``), router's time
     - 3,621
     - 4,817
   * - Repair passes (in ``5_2_route``)
     - 212 (stopped), 581, 495, 400, 340, 307, 312
     - 812, 728, 549, 452, 413, 451; the seventh stopped after 70% of its clips (417 s)
   * - Whole second stage (``5_2_route``)
     - 6,369
     - 8,857 (stopped, no database)

From the start of synthesis to the end of global route took 72 minutes
(r40: 41).

3. Synthesis to global route
----------------------------

Synthesis gave 76,237 standard cells (r40: 75,955; the AHB bridge's
record now has a reset from the ``hrst_n`` pin). At global route::

   route: clock rule kept on 1419 trunk nets, dropped from 0
   route: 9 overflowed edges at global route
   route: global route: slow setup -138.5 ps (TNS -29834.7), hold -7.6 ps (TNS -21.2); fast setup 157.3 ps (TNS 0.0), hold -23.6 ps (TNS -487.6)
   route: 0 overflowed edges after repair
   route: after repair: slow setup -33.6 ps (TNS -914.0), hold 10.6 ps (TNS 0.0); fast setup 166.8 ps (TNS 0.0), hold 0.2 ps (TNS 0.0)
   route: 0 antenna violations at global route

Design area 20,762 um2 (56% of the core) at global route.

4. Detailed route
-----------------

Pass 0 on 14 threads, 51 minutes, peak 41.9 GB::

   [INFO DRT-0267] cpu time = 11:05:12, elapsed time = 00:50:59, memory = 38877.37 (MB), peak = 41865.89 (MB)
   route: full: 95185 router violations, 0 antenna violations, 0 unrouted nets

The second stage (pass 1 and the repair passes, ``5_2_route``)::

   route: repair: full pass 1, 1528 violations, 4817 s
   route: repair: repair pass 0, 833 violations, 812 s
   route: repair: repair pass 1, 569 violations, 728 s
   route: repair: repair pass 2, 448 violations, 549 s
   route: repair: repair pass 3, 396 violations, 452 s
   route: repair: repair pass 4, 368 violations, 413 s
   route: repair: repair pass 5, 354 violations, 451 s
   [ERROR DRT-1231] Pin u_tracker.prior\[1\]_reg/D does not have access point
   Error: route_detail.tcl, 82 DRT-1231

The repair passes at clip offsets -1 to -6, which r40 ran only after a
stop, ran without one and took the router's count from 1,528 to 354. The
seventh repair pass, at offset -7, stopped the router at 70% of its clips
with DRT-1231 on the D pin of ``u_tracker.prior[1]_reg``, 2 h 28 min into
the stage. As the flow of 79f60dc asks, the stage stopped without writing
``5_2_route.odb``, so the second stage's work is lost; pass 0's database
(``5_2_1_full.odb``) and every earlier one are kept in the build folder.
During pass 1 the router held up to 46.9 GB, and the machine had about 300
MB of memory free at 04:11 UTC, before the trace build was ended.

At a clip size of 7 global-route cells, an offset of -7 gives the same clip
boundaries as offset 0, apart from the die's edges. Offset 0 is where the
first repair pass stopped the router in r39 and r40, on another pin
(``u_snoop.response_op[55]_reg/D``, RTL of 7d7e811); offsets -1 to -6 have
run without a stop in r41, and in r40 after its stop. From 376b6f2 the repair passes are
those at -1 to -6 (the router's passes 3 to 8), and the settings file
fails on any repair pass whose offset is a multiple of its clip size (seen
to fail on a copy with the -7 pass put back: ``droute_settings: repair
pass {7 -7 8 8 32 16 0.95} has a clip offset that is a multiple of its
clip size``). A stopped pass still stops the stage, and from 376b6f2 it
first writes what ``step_end`` gives after the stop as
``5_2_route_stopped.odb``, which no stage reads, so that it can be compared
with pass 0's wires: r40 wrote after six more passes, and whether a write
right after a stop holds the router's wires is not known.

The router's passes repeated exactly between r39 and r40 at the same
thread count, so a second stage of 376b6f2 on r41's pass 0 is expected to
end after its sixth repair pass at 354 violations by the router's count;
that has not been run. 376b6f2 changes only the repair stage's branch of
``route_detail.tcl`` and the repair pass list, which pass 0 does not read,
so ``5_2_1_full.odb`` of r41 (made with the files of 0a9f2f5) was given a
date after the change in the build folder, and make redoes only the second
stage.

5. Required results on the RTL and the synthesized netlist
----------------------------------------------------------

The trace comparison of main's RTL against its build on the 256x128 model
passed its twelve runs, each identical at every port with BENCH PASS in
both (``make trace-compare``, 02:38 to 03:36 UTC)::

   PASS workload: 7068 cycles identical at every port (BENCH PASS in both)
   PASS conflict: 42298 cycles identical at every port (BENCH PASS in both)
   PASS reset_hclk: 2975 cycles identical at every port (BENCH PASS in both)

(three of the twelve lines shown). The shape check passed on the
synthesized netlist, and its selftest failed on the 256x128 case as it
should (``make shape-check shape-check-selftest``). The trace comparison's
selftest, built again after the route had stopped (06:15 to 07:12 UTC),
told the OR-write build apart, as it should::

   FAIL snoop_hit: bench verdicts differ, BENCH PASS and BENCH FAIL
   trace-compare-selftest: the OR-write build was told apart

6. Not run
----------

The ECO, fill, extraction, GDS, views, the project's checks on the final
database, the final netlist's shape check and ``signoff run``: each needs
the routed database. The scan_en slack in shift has therefore not been read
on a layout of this RTL.

7. scan_en in shift, estimated at global route
----------------------------------------------

In place of the layout, the shift constraints (``flow/sdc/cxlha_shift.sdc``)
were read on r41's global-routed database (``5_1_groute.odb``) with the
global route's parasitic estimate, in one OpenROAD session with both
corners loaded, and ``report_checks`` from ``scan_en`` (a diagnostic
script outside the repository; not a sign-off figure). Setup meets its
budget of 30% of the 10 ns period with 6,173.7 ps to spare at SS
(``u_bridge.access_addr[3]_reg/SE``; 6,259.2 ps on ``clk``). Hold
misses on every corner read::

   slow  u_snoop.response_op[28]_reg/SE   required 471.00  actual 313.67  slack -157.33 (VIOLATED)
   fast  u_snoop.update_to[12]_reg/SE     required 308.42  actual 175.94  slack -132.48 (VIOLATED)

Each worst path starts at ``scan_en``'s input delay on ``hclk`` (the
``-add_delay`` entry, at ``hclk``'s mean arrival, 50.9 ps at FF) and ends
at an SE pin of a ``clk`` flop, whose clock arrives at 297.6 ps at FF
through four of the tree builder's delay buffers and the register tree;
``scan_en`` reaches the SE pin through an input buffer and two levels of
the scan-enable tree in 125 ps at FF. The same input delay on ``hclk``
flops meets hold by 117.6 ps at FF and 213.7 ps at SS. The flow's mode
holds paths between ``clk`` and ``hclk`` through ``test_mode`` and
``scan_en`` false, so its hold repair never sees these; r40's sign-off
misses (-146.0, -130.4 and -124.6 ps) are of the same size. A change of
the flow's constraints that lets its hold repair see them would make every
stage from the floorplan on stale, r41's pass 0 among them; it has not been
made.

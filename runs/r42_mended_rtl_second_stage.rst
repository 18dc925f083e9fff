=====================================================================
r42: the route's second stage on r41's pass 0, and sign-off
=====================================================================

1. What was run
---------------

r42 goes on from r41's build folder (RTL of main, whose ``rtl/`` equals
9699a8b's; synthesis, placement, tree, global route and pass 0 of r41).
The checkout was main at 430baeb, whose ``flow/`` equals 376b6f2's: the
repair passes are those at clip offsets -1 to -6. ``make detailed-route
THREADS=8`` redid only the second stage (router on 14 threads) from 07:32
UTC on 27 December. After it: the stages to GDS, the views and the bump
feed-point check (``make -j3 build/pnr/6_final.gds views
power-sources-check THREADS=8``), ``make views-update``, ``signoff run
signoff/cxlha.toml --record --out build/signoff/full``, the project's
checks and required results (``make -j2 checks shape-check
shape-check-final shape-check-selftest``, ``make trace-compare
trace-compare-selftest``), ``make final-picture`` and ``make clock-check``
on the final database with its extracted parasitics. Then the
diagnostics of section 5.

2. Detailed route
-----------------

The second stage ran to its end without a stop, in 8,178 s (router peak
47.3 GB, with 16 GB of swap on the machine). The passes repeated r41's
counts exactly::

   route: repair: full pass 1, 1528 violations, 4936 s
   route: repair: repair pass 0, 833 violations, 793 s
   route: repair: repair pass 1, 569 violations, 697 s
   route: repair: repair pass 2, 448 violations, 513 s
   route: repair: repair pass 3, 396 violations, 389 s
   route: repair: repair pass 4, 368 violations, 336 s
   route: repair: repair pass 5, 354 violations, 376 s
   route: repair: 354 router violations, 0 antenna violations, 0 unrouted nets

The router's report lists its 354 markers spread over the die (177 on M2,
69 on M3, 53 on M4; no 10 um square holds more than 15).

3. ECO, final stages and views
------------------------------

::

   eco: routed: slow setup -224.7 ps (TNS -50741.0), hold 25.8 ps (TNS 0.0); fast setup 130.4 ps (TNS 0.0), hold 0.3 ps (TNS 0.0); pins over slew 4868, over capacitance 3
   eco: flavour swaps: L to SL 4622, L to R 27, R to L 125, R to SL 16
   eco: extracted again: slow setup -94.7 ps (TNS -4825.2), hold 25.8 ps (TNS 0.0); fast setup 130.4 ps (TNS 0.0), hold 0.4 ps (TNS 0.0); pins over slew 2128, over capacitance 3
   finish: slow setup -94.7 ps (TNS -4918.0), hold 25.8 ps (TNS 0.0); fast setup 121.1 ps (TNS 0.0), hold 0.4 ps (TNS 0.0)
   views: SS clk clock, 15435 sinks, insertion 344.2 to 446.9 ps, mean 386.9 ps, skew 102.6 ps
   views: FF clk clock, 15435 sinks, insertion 226.0 to 314.0 ps, mean 258.1 ps, skew 88.0 ps

Stage times: ECO 631 s, its application 9 s, final 357 s, GDS 16 s, each
timing model 107 to 125 s. The project's clock check on the final
database::

   clk        15435      10     380.4     424.9     488.1     107.7   (slow)
   clk        15435      10     244.3     278.0     336.8      92.4   (fast)
   FAIL: clk: insertion 488.1 ps over 350 ps
   FAIL: clk: skew 107.7 ps over 80 ps

The timing models that ``make views-update`` copied were not committed:
the routed database does not hold the router's result (section 5), so
``views/`` keeps r36's.

4. Sign-off and the project's checks
------------------------------------

``signoff run``, 10:10 to 11:03 UTC::

   SIGNOFF FAIL cxlha (not signed off): 21 passed; failed: gatesim, crossings; open: routing, drc, lvs, slack, clocks, electrical

- gatesim: every item passed (the synthesized and the final netlist, the
  twelve runs from four start states each); it failed only because the
  pending row of r40's gate-simulation miss was still listed. The row is
  removed.
- crossings: ``hrst_n to u_bridge.reset_take[0]_reg: stage 1 of 2
  (u_bridge.reset_take[0]_reg) must feed one flip-flop of its own clock
  and nothing else, and feeds u_bridge.last_error_reg,
  u_bridge.phase[0]_reg, u_bridge.phase[1]_reg and 2 more``. The
  reset_take record of 9699a8b is cleared by the raw pin and feeds the
  bridge's phase logic. A pending row now lists it; ``signoff run --only
  crossings`` then gave OPEN.
- routing: 74,057 markers; drc: 23 of 26 rules fail beyond a stock
  block's; lvs: 2,919 shorts, 0 opens.
- slack: setup -94.707 ps at SS in func (155 of 32,318 endpoints, 4.816
  ns in all), met at TT (57.4 ps) and FF (129.6 ps); hold in func 25.8,
  13.6 and 0.4 ps. In shift, hold misses at SS, TT and FF by 145.2,
  133.6 and 133.1 ps, all from ``scan_en`` to SE pins (6,975, 7,063 and
  7,579 of 47,798 endpoints); shift's SS setup report lists ``scan_en``'s
  worst paths with 6.198 ns to spare (``u_bridge.access_addr[2]_reg``),
  against an input delay of 3.0 ns, 30% of the 10 ns period.
- clocks: slew 75.4 ps at TT against 60 (14 of 15,495 pins); port skew
  43.4 ps at SS against 55.6 (pass).
- electrical: 2,126, 243 and 127 pins over the slew limit at SS, TT and
  FF, 3 over capacitance.
- Passed, among others: design 14 of 14, bench 16 of 16, coverage
  (1,424 of 1,424 lines, 628 of 628 branches), mutants (29 of 30, 18 of 20
  in control; survivors 21, 100, 109), rtl and equiv (15,544 registers of
  the final netlist proved equal to the RTL), IR drop 2.382% (VDD) and
  2.196% (VSS), power 75.8 mW on the workload at TT, size 69,798 cells.

The project's checks on the final database: scan shift (16 chains, 15,483
stages), four-state (RTL, synthesized and final netlists) and SLVT share
(8.02%) pass. Shape check passes on the synthesized and the final netlist;
its selftest fails the 256x128 case. The trace comparison passes its
twelve runs, identical at every port, and its selftest tells the OR-write
build apart. The bump feed-point check passes.

5. The routed database is not the router's result
-------------------------------------------------

Sign-off's 74,057 routing markers are of the size of r40's 72,449, whose
database held pass 0's wires, while the router counted 354. OpenROAD's
checker (``drt::check_drc -box``, four threads, a diagnostic script outside
the repository) in the 20 um square from (20, 20) to (40, 40) um found:

.. list-table::
   :header-rows: 1
   :widths: 50 15 20

   * - Database
     - Markers
     - Inside (22 to 38 um)
   * - ``5_2_1_full.odb`` (pass 0)
     - 684
     - 424
   * - ``5_2_route.odb`` (second stage)
     - 530
     - 291
   * - ``6_final.odb``
     - 530
     - not counted
   * - router's reports: pass 0 (capped at 10,000 a type), second stage
     - 585, 10
     - 283, not counted

The checker agrees with the router on pass 0's database and not on the
second stage's, so the wires that the second stage writes are not those
whose violations the router counted. Of the second stage's nets, 24,743 of
95,528 (25.9%) have wires other than pass 0's.

Further diagnostics:

- A round trip in the stepped router without a pass (load of pass 0's
  database, ``detailed_route -single_step_dr``, ``drt::step_end``,
  ``write_db``) kept the wires: 684 markers in the square, and 1,419 nets
  (1.49%) encoded differently, the number of clock trunk nets that carry
  the tree's rule.
- On OpenROAD-flow-scripts' gcd example on ASAP7 (four threads) the same
  stage sequence (pass 0 saved; reloaded, one empty repair-mode pass, pass
  1 at offset -2, repair passes at -1 and -3, ``step_end``, with and
  without ``check_antennas``) wrote a database on which the checker counts
  2 markers where the router counted 0; a one-session route of three
  passes gave 13 against 8, pass 0 alone 48 against 63. The fault does not
  show at that size.
- A run of the stepped router with the empty pass and pass 1 only shows
  the fault after pass 1 (section 6).

The cause is not found. The route has run as saved stages, with the
repair passes stepped one at a time in a session of their own, from
8eaf627 on; r40 and r42 are the only runs of that route that wrote a
database, and neither holds the router's result. r40's record put its
database down to the stopped repair pass; r42 had no stop, so the stop
alone does not explain it. r36's route ran in one session of the router (flow of 1b5af36),
and sign-off found its markers only where the router had left its 154
violations (31 shorts there).

6. Pass 1 alone
---------------

The stepped router was run on r41's pass 0 with the empty repair-mode pass
and pass 1 only (14 threads, 11:15 to 12:49 UTC), then ``drt::step_end``
and ``write_db`` (a diagnostic script outside the repository). The router
counted 1,528 violations, as in the second stage, and its report lists 27
of them in the square from (20, 20) to (40, 40) um. OpenROAD's checker
finds 585 markers in that square on the written database (334 inside 22
to 38 um), and 24,514 of 95,528 nets (25.7%) have wires other than pass
0's. The written database is therefore already not the router's result
after pass 1, the one pass that reroutes every net of each clip; the
repair passes are not needed to show the fault.

7. Not done
-----------

No change of the flow or the RTL was made in r42. The delivered layout,
GDS, netlist and views stay r36's.

==================================================
r40: the set wait RTL from an empty build folder
==================================================

1. Cause
--------

r39 laid out the RTL of 7d7e811 up to the detailed route's second stage,
which the session's stop ended before it wrote its database. The machine
was replaced before this session, and r39's build folder went with it. r40
is ``make signoff`` of the same RTL and flow from an empty build folder:
main at 7eaa26e, whose ``rtl/``, ``flow/`` and ``scripts/`` equal 72caffe's
(r39's last flow; ``rtl/`` equal to 7d7e811's). The stages ran as separate
make calls on main's checkout from 23:48 UTC on 25 December: ``make synth``,
``make global-route THREADS=8``, ``make detailed-route THREADS=8`` (router
on 14 threads), then the stages after the route.

2. Stage times
--------------

This machine ran the stages before the route about twice as fast as r39's,
and the router's pass 0 1.9 times as fast:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage (s)
     - r36, old machine
     - r39
     - r40
   * - Placement (``3_3_place``)
     - 224
     - 722
     - 289
   * - Tree stage repair (``4_4_repair``)
     - 415
     - 1,504
     - 639
   * - Global route (``5_1_groute``)
     - 540
     - 2,436
     - 1,156
   * - Pass 0 (``5_2_1_full``), router's time
     - not split
     - 4,777
     - 2,541
   * - Pass 1 (in ``5_2_route``), router's time
     - not split
     - 7,522
     - 3,621
   * - Repair passes 1 to 3 (in ``5_2_route``)
     - not split
     - 1,083, 949, 745
     - 581, 495, 400
   * - ECO (``5_3_eco``)
     - not recorded
     - not run
     - 383
   * - Fill and extraction (``6_final``)
     - not recorded
     - not run
     - 225

From the start of synthesis to the end of global route took 41 minutes
(r39: 1 h 37 min). The trace comparison's three Verilator builds ran beside
placement, the tree stage and pass 0 (``make trace-compare
trace-compare-selftest THREADS=4``, from 23:49 UTC).

3. Synthesis to global route
----------------------------

Every figure up to global route equals r39's: 75,955 standard cells after
synthesis, and at global route::

   route: 10 overflowed edges at global route
   route: global route: slow setup -161.9 ps (TNS -40849.3), hold 1.3 ps (TNS 0.0); fast setup 154.9 ps (TNS 0.0), hold -29.5 ps (TNS -721.5)
   route: 0 overflowed edges after repair
   route: after repair: slow setup -47.4 ps (TNS -598.0), hold 15.7 ps (TNS 0.0); fast setup 166.4 ps (TNS 0.0), hold 5.8 ps (TNS 0.0)
   route: 0 antenna violations at global route

4. Detailed route
-----------------

Pass 0 left the same count as r39's, in 42 minutes on 14 threads (peak
42.0 GB)::

   [INFO DRT-0267] cpu time = 09:19:06, elapsed time = 00:42:21, memory = 38006.97 (MB), peak = 41982.67 (MB)
   route: full: 93102 router violations, 0 antenna violations, 0 unrouted nets

The repair stage (pass 1 and the repair passes, ``5_2_route``) began at
01:13 UTC and took 6,369 s. It repeated r39's third start exactly up to
r39's last pass, and went on to the end::

   route: repair: full pass 1, 1546 violations, 3621 s
   route: repair: repair pass 0 stopped after 212 s: DRT-1231
   route: repair: repair pass 1, 875 violations, 581 s
   route: repair: repair pass 2, 619 violations, 495 s
   route: repair: repair pass 3, 528 violations, 400 s
   route: repair: repair pass 4, 471 violations, 340 s
   route: repair: repair pass 5, 439 violations, 307 s
   route: repair: repair pass 6, 416 violations, 312 s
   route: repair: repair passes stopped by the router: 0
   route: repair: 416 router violations, 0 antenna violations, 0 unrouted nets

Repair pass 0 stopped on the same pin as in r39 (DRT-1231 on the D pin of
``u_snoop.response_op[55]_reg``). During pass 1 the machine had up to 47.8
GB in use and 4.5 GB in swap, with the trace comparison's last build
stopped (``SIGSTOP``) whenever less than 2 GB was free; the router had 1.1
GB of its 46.6 GB in swap at 02:12 UTC.

These are the router's own counts. The database that the stage wrote is
not that result (section 6). The 416 markers of the router's report (``5_2_route_drc.rpt``) are spread
over the die: no 20 um square holds more than 25 (x 220 to 240 um, y 80 to
100 um), unlike r36's 145 in one spot east of the snoop CAM. By type: 133
Recheck (clips that the router marks for checking again), 119 metal
spacing, 96 shorts (47 on M2, 23 on M4), 52 end-of-line keep-out, 15 cut
spacing and end-of-line spacing, and 1 cut short.

5. ECO and final layout
-----------------------

The flavour-swap ECO took setup at SS from -177.3 ps on the routed and
extracted design to -105.4 ps, and hold at FF from -2.0 to 4.4 ps::

   eco: routed: slow setup -177.3 ps (TNS -42207.5), hold 23.7 ps (TNS 0.0); fast setup 131.8 ps (TNS 0.0), hold -2.0 ps (TNS -3.2); pins over slew 5515, over capacitance 1
   eco: flavour swaps: L to SL 4396, L to R 2, R to L 130, R to SL 9
   eco: extracted again: slow setup -105.4 ps (TNS -4884.9), hold 23.7 ps (TNS 0.0); fast setup 131.8 ps (TNS 0.0), hold 4.4 ps (TNS 0.0); pins over slew 2400, over capacitance 1
   finish: slow setup -105.4 ps (TNS -4885.4), hold 23.5 ps (TNS 0.0); fast setup 131.1 ps (TNS 0.0), hold 4.4 ps (TNS 0.0)

The timing-model sessions, one corner each, read the clock trees::

   views: SS clk clock, 15435 sinks, insertion 358.0 to 439.6 ps, mean 391.9 ps, skew 81.6 ps
   views: TT hclk clock, 70 sinks, insertion 46.1 to 49.1 ps, mean 47.5 ps, skew 3.0 ps
   views: FF clk clock, 15435 sinks, insertion 230.8 to 303.5 ps, mean 258.9 ps, skew 72.7 ps

``make -j3`` of the stages after the route started the project's checks
and the final shape check before the final database existed, and they
failed with ``checks: FAIL, no database build/pnr/6_final.odb``. From
7358482 ``make signoff`` runs them in a make of its own after the final
database; in r40 they were run again by ``make -j3 signoff`` once the views
were written.

6. Sign-off
-----------

``make -j3 signoff`` ran the checks, the required results and ``signoff
run signoff/cxlha.toml --record`` from 03:13 UTC; the sign-off run took
2,303 s and ended::

   SIGNOFF FAIL cxlha (not signed off): 22 passed; failed: gatesim, clocks; open: routing, drc, lvs, slack, electrical; not applicable: frozen, antenna, levels, faults, record

Before the run, ``make views-update`` copied r40's abstract and timing
models into ``views/`` (the abstract was unchanged), so ``rebuilt`` passed.
The figures of the failed and open groups:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Group
     - r40
   * - routing
     - 72,449 markers (30,175 end-of-line keep-out, 17,474 shorts, 6,812
       end-of-line spacing, 3,707 cut spacing), spread over the core, 7,912
       of them against VDD or VSS; 0 of 95,383 signal nets open
   * - lvs
     - 2,838 shorts, VDD to VSS among them
   * - drc
     - markers beyond a stock block's in 24 rules (M4.AUX.3 1,584, M4.S.1
       1,267, M4.S.2 789, M6.S.1 356 and others)
   * - slack
     - setup -105.4 ps at SS in func (``u_snoop.read_index[0]_reg`` to
       ``fab_wdat_addr[39]_reg``, 160 of 32,348 endpoints); hold in shift
       -146.0, -130.4 and -124.6 ps at SS, TT and FF from ``scan_en`` to SE
       pins (6,793, 7,053 and 8,973 endpoints); ``scan_en``'s worst setup
       in shift at SS is met by 6.150 ns
   * - electrical
     - 2,392, 292 and 182 pins over the slew limit at SS, TT and FF
       (worst 1.39 ns against 0.32 ns), 1 over capacitance
   * - clocks
     - clock slew 94.4 ps at TT against 60 ps (14 of 15,495 pins); port
       skew passes (38.0 ps at SS in func against 55.6 ps)
   * - gatesim
     - 0 of 24 items (section 7)

The routed database is not the router's result. OpenROAD's checker
(``drt::check_drc -box``, 4 threads) on the square x 60 to 80 um, y 120 to
140 um, where sign-off counted 1,723 markers, found 2,294 markers at the
same places in ``5_2_1_full.odb`` (pass 0), ``5_2_route.odb`` and
``6_final.odb``, and the summed wire length of ``5_2_route.odb`` was within
0.15% of pass 0's. The router's own count after its last pass was 416, so
the wires that ``step_end`` wrote after the caught stop are not the ones the
router counted. Whether the stop alone causes this is not known: on
OpenROAD-flow-scripts' gcd example (two threads, no stop) the same checker
found 48, 8 and 2 markers after pass 0, the stepped pass 1 and the repair
passes, so stepping and reloading alone wrote the router's wires there.
From 79f60dc a stopped pass stops the stage again, and the repair passes
begin at the clip offset of -1, where r40's pass ran without a stop. That
flow has not been run.

Since the route is not usable, r40's figures are kept out of the README's
table, ``views/`` keeps r36's timing models, and ``runs/signoff.csv`` keeps
r36's figures; the figures that r40's run recorded were not committed. The
slack, slew and clock figures above come from pass 0's wires and say little
of a routed design. The trace comparison, the shape check and the project's
checks of the final database passed (README).

``make -j3 signoff`` also ran the trace comparison and its selftest side by
side. Both wrote ``build/trace/rebanked/snoop_hit.trace``, and the selftest
read a trace cut short ("a run ended without a verdict") and counted that as
the OR-write build told apart. The run of both targets one after the other
earlier in r40 told it apart by its verdict (BENCH PASS against BENCH FAIL).
From 2800a39 the selftest writes its traces into a folder of its own; run
alone after the fix, it told the build apart by its verdict.

7. Gate simulation
------------------

Every bench run fails from seeds 1 and 3 of the synthesized netlist and
seed 3 of the final one, at cycle 3::

   BENCH FAIL cycle 3 model: AHB bridge not idle at edge 1 of hrst_n (hreadyout 1 hresp 1)     (synthesized)
   BENCH FAIL cycle 3 model: AHB bridge not idle at edge 1 of hrst_n (hreadyout 0 hresp 0)     (final)

From all ones and from seed 2 every run passes, and every failing run fails
only this check. The bench's model wants the bridge idle from the second
hclk edge of reset. The bridge's record of address phases taken in reset
(``reset_take``, from 6dd3762) has no reset, and in reset the phase keeps a
data phase, or turns an ERROR into its last cycle, while the record is set.
From a random power-up state the record can be set at the first two edges
of reset, so the bridge can drive HREADYOUT low or HRESP high in the second
hclk cycle of reset. The RTL bench starts every flop at 0, so it did not see
this, and r39's function check did not run the gate simulation. r36's RTL,
before the record, passed.

The mend (9699a8b) clears the record from the ``hrst_n`` pin, as the pin
clears the reset synchronizer. ``make sim-starts`` runs ``test=reset_hclk``,
``reset_clk`` and ``regs`` from Verilator's random values for seeds 1 to 8.
On the RTL of 7d7e811 12 of its 24 runs fail with the same check (seeds 3, 5,
6 and 7); on 9699a8b all pass. ``signoff run signoff/cxlha.toml --only
design,bench,coverage,mutants,gatesim,crossings -j 4`` on 9699a8b's RTL in a
worktree without a layout (04:10 to 04:27 UTC): design 14 of 14, bench 16 of
16, coverage 4 of 4, mutants 29 of 30 and 18 of 20 in control (survivors 21,
100 and 109, as before), gate simulation 12 of 12 items of the synthesized
netlist; the final netlist's item and the crossing check stopped for want of
a final database. The mend has not been laid out.

8. Outcome
----------

r40 shows that ``make signoff`` from an empty build folder fits in a session
on this machine (about 4 h 10 min), but it delivered no usable layout: the
repair stage wrote a database that is not the router's result, and the gate
simulation found a fault in the RTL. The next run is ``make signoff`` of
9699a8b or later from an empty build folder, with the repair passes of
79f60dc, which stop the stage if the router stops a pass.

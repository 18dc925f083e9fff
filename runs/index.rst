==================
cxlha run records
==================

1. Runs
-------

Each run that decided something is listed below, failed ones too. Slack is
setup at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 30 ps of
uncertainty, from placement parasitics unless the stage says otherwise. Hold
is not judged before the clock tree. Only r17, r18, r23, r24, r26, r27, r28,
r30, r31, r32, r34 and r36 to r42 reached detailed routing, and the DRC column gives the router's own count of violations.

.. list-table::
   :header-rows: 1
   :widths: 6 12 14 10 12 8 12 10 16

   * - Run
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - r01
     - ae8266f
     - synthesis, depth 64, stock ABC
     - -135
     - not read
     - not run
     - not run
     - not run
     - 11,341
   * - r02
     - 4050db9
     - synthesis, depth 64, iterated ABC
     - +185
     - 0
     - not run
     - not run
     - not run
     - 11,564
   * - r03
     - 4050db9
     - legal placement
     - -1,238
     - -4,599
     - not run
     - not run
     - not run
     - 13,277 (55%)
   * - r04
     - e8f891b
     - global placement, stopped
     - none
     - none
     - not run
     - not run
     - not run
     - none
   * - r05
     - e8f891b
     - legal placement, depth 64
     - -551
     - -597
     - not run
     - not run
     - not run
     - not read
   * - r06
     - 1f697af
     - legal placement, depth 48
     - -587
     - -707
     - not run
     - see record
     - not run
     - 19,548 with macros (51%)

   * - r07
     - 00a0c0f
     - legal placement, depth 48, committed flow
     - -632
     - -124
     - not run
     - not run
     - not run
     - 19,228 with macros (52%)
   * - r08
     - 68e8dd8
     - legal placement, depth 48, committed flow
     - -680
     - -75
     - not run
     - not run
     - not run
     - 19,184 with macros (52%)
   * - r09
     - 59f29bd
     - legal placement, depth 48, committed flow
     - -767
     - -86
     - not run
     - not run
     - not run
     - 19,224 with macros (52%)
   * - r10
     - a2cd3da
     - RTL coverage of the twelve bench runs, 100% of lines and branches
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run

   * - r11
     - a2cd3da
     - legal placement, setup repair
     - -62
     - -2.2
     - not run
     - 29,436 (2 extra iterations)
     - not run
     - 19,099 with macros (52%)
   * - r12
     - 99c22ab
     - legal placement, setup repair
     - -0.9
     - -0.002
     - not run
     - 285 (r13, best trial)
     - not run
     - 19,142 with macros (52%)
   * - r13
     - 99c22ab
     - global route trials of r11 and r12
     - not read
     - not read
     - not run
     - 285 horizontal, 14 vertical (best trial)
     - not run
     - as r12
   * - r14a
     - 59f29bd
     - clock tree and repair on the r09 placement, global route stopped
     - -112
     - -0.52
     - +9.5
     - stopped after 13 extra iterations
     - not run
     - 20,362 with macros (55%)
   * - r14b
     - a2cd3da
     - clock tree, gate balancing and repair on the r11 placement, global route stopped
     - -109
     - -4.1
     - +10.1
     - stopped after 21 extra iterations
     - not run
     - 20,460 with macros (56%)
   * - r14c
     - 99c22ab
     - clock tree, gate balancing and repair on the r12 placement, global route failed
     - -27
     - -0.74
     - +10.1
     - 187 after 15 extra iterations
     - not run
     - 20,426 with macros (55%)
   * - r15
     - 99c22ab
     - clock tree and repair, scan chains grouped by clock net, global route failed
     - -27
     - -0.44
     - +9.8
     - 183 after 15 extra iterations
     - not run
     - 20,074 with macros (54%)
   * - r16
     - 99c22ab
     - floorplan to global route, M8 straps of 0.8 um over the filter macros,
       global route failed
     - -44
     - -2.51
     - +10.1
     - 21 after 15 extra iterations
     - not run
     - 20,057 with macros (54%)
   * - r17
     - 99c22ab
     - global route and repair on r16's tree, no horizontal reserve;
       detailed route stopped in its second pass
     - -86 (global route)
     - -1.89
     - +0.5
     - 0
     - 283,490 after the first pass, stopped
     - 20,145 with macros (55%)
   * - r18
     - 99c22ab
     - global route on r16's tree, no horizontal reserve only in the
       crossing band, no repair; detailed route of one pass, fill, GDS
     - -239 (global route)
     - -66.2
     - -56.9
     - 1,650 edges (total 3,028)
     - 223,228 after the first pass
     - as r16 (no repair at global route)
   * - r19
     - 99c22ab
     - placement with a relief blockage over the tracker CAM, global route
       of the placed design; not merged
     - -24.8
     - -1.60
     - not run
     - total 11,205
     - not run
     - not read
   * - r20
     - 99c22ab
     - global-route trials on r18's clock-tree database; the trial with M8
       breaks the layer rule and was not kept
     - -587.0 (M2 to M7, 15 iterations)
     - -391.6
     - -46.7
     - 835 edges, total 1,277
     - not run
     - not read
   * - r21
     - 99c22ab
     - synthesis of e6c8733 from a clean clone to global route
     - -220.1 (global route)
     - -57.5
     - -73.2
     - 1,760 edges, total 2,942
     - not run
     - 19,215 placed (52%)
   * - r22
     - 99c22ab
     - global placement and global-route trials (flat 0.25 reserve, no
       repair or tree): unit regions (a, b, d, e) and the one-round
       synthesis (f)
     - -75.9 (f, placed)
     - -0.09
     - not run
     - total 21,006 (f); 50,046 to 172,871 with regions
     - not run
     - 10,699 synthesized (f)
   * - r23
     - 99c22ab
     - one-round synthesis, fixed outline, gate balancing by steps, from an
       empty build folder; detailed route of one pass, fill, GDS, views; the
       sign-off run was stopped
     - -197.1 (global route)
     - -82.8
     - -24.8 (SS), -81.2 (FF)
     - 2,629 edges, total 4,950
     - 126,624 after the first pass
     - 10,699 synthesized
   * - r23a
     - 99c22ab
     - CAM row registers held west of the macros in global placement,
       global route of the placed design; not kept
     - -147.9
     - -37.3
     - not run
     - total 143,870 (r23 24,722)
     - not run
     - not read
   * - r24
     - 0e36b78
     - a search address register for each CAM; from an empty build folder,
       ``make signoff`` with a detailed route of one pass
     - -163.9 (global route)
     - -48.4
     - -27.8 (SS), -43.4 (FF)
     - 1,850 edges, total 2,714
     - 123,562 after the first pass
     - 10,734 synthesized
   * - r25a
     - 0e36b78
     - global route on r24's tree with one reserve per layer over the core
       and no region adjustment
     - -215.7 (global route)
     - -78.6
     - -52.5 (SS), -83.6 (FF)
     - 2,150 edges, total 3,122
     - not run
     - as r24
   * - r25
     - 0e36b78
     - ECO stage on r24's routed database: repair, legal placement and
       global route; the incremental global route was stopped and the
       detailed route not run
     - -108.0 (estimated after repair)
     - -9.27
     - +26.6 (SS), -1.6 (FF)
     - 3,978 edges after the repair
     - not run
     - as r24, 2,027 buffers added
   * - r26
     - 0e36b78
     - ``make signoff`` from an empty build folder at d60b06e with one
       reserve over the core; the ECO stage's detailed route was killed
       for memory and left out
     - -292.5 (global route)
     - -78.2
     - -51.0 (SS), -88.1 (FF)
     - 2,126 edges, total 3,056
     - 131,206 after the first pass
     - 10,734 synthesized
   * - r27a to r27e
     - 0e36b78
     - placement trials with a global route and no clock tree: the snoop
       tracker's CAM in one region (r27b east, r27c west), the macros' via
       stacks cut to two rows (r27d)
     - -0.9 to -17.9 (placed)
     - not read
     - not judged
     - 2,074 (r27a), 3,773, 29, 793, 48
     - not run
     - as r26
   * - r27f to r27j
     - 0e36b78
     - the CAM's box against the payload macros, with the clock tree and
       every clock rule kept; r27f and r27g stopped while the router dropped
       rules one by one
     - not read
     - not read
     - not read
     - 34 on 12 edges (r27i), 18 on 5 edges (r27j)
     - not run
     - as r26
   * - r27
     - 0e36b78
     - ``make signoff`` at 8584ec3 with the CAM region of r27i and every
       clock rule kept; stages before the detailed route at 20b72e9
     - -186.5 (global route), -270.8 (final)
     - -41.0 (global route)
     - -26.0 (SS), -64.5 (FF) at global route
     - 9 edges, total 33
     - 97,955 after the first pass
     - 10,734 synthesized
   * - r28a to r28g
     - 0e36b78
     - trials from badf995's floorplan through the clock tree to global
       route: padding (r28a), larger reserves (r28b, stopped), a taller CAM
       box (r28c, first routing pass too), both (r28d), clock gate moves and
       the tree builder's own clustering (r28e to r28g)
     - -115.5 (r28c), -129.9 (r28d), -135.4 (r28a), at global route
     - not read
     - -4.9 (SS), -30.1 (FF) r28c; +7.2, -24.2 r28d
     - 10 on 3 edges (r28c), 19 on 7 (r28d), 22 on 11 (r28a)
     - 83,604 after r28c's first pass
     - as r26
   * - r28
     - 0e36b78
     - ``make signoff`` at 01d53b3: taller CAM box, one site of padding,
       two routing passes at 12 threads
     - -129.9 (global route), -257.4 (final)
     - -132.7 (final)
     - -6.9 (TT), -23.5 (FF) final
     - 7 edges, total 19
     - 34,303 after the second pass (87,251 after the first)
     - 13,863 placed
   * - r29a to r29f
     - 0e36b78
     - supply grid trials on r28's placed database, placed IR estimate only:
       M9 2.0 um at 4.8 um (r29c) taken; no routing or timing run
     - not run
     - not run
     - not run
     - not run
     - not run
     - as r28
   * - r30
     - 0e36b78
     - ``make signoff`` from an empty build folder at cb2f2fc (M9 of r29),
       feed points of bd11f41; IR within 3% (2.369%, 2.441%)
     - -129.9 (global route), -255.3 (final)
     - -130.6 (final)
     - -6.7 (TT), -23.3 (FF) final
     - 7 edges, total 19
     - 34,303 after the second pass (87,252 after the first)
     - 13,863 placed
   * - r30a to r30d
     - 0e36b78
     - M5 strap trials on r30's placed database (placed IR estimate), and
       r30c's grid on r30's tree through one routing pass (r30d)
     - -114.0 (r30d, global route)
     - not read
     - -22.1 (SS), -43.9 (FF) r30d at global route
     - 4 edges, total 12 (r30d)
     - 77,853 after r30d's first pass
     - as r30
   * - r31
     - 0e36b78
     - ``make signoff`` from an empty build folder at ad0860f: M5 straps at
       half density west of the payload macros
     - -128.7 (global route), -200.9 (final)
     - -106.4 (final)
     - -12.9 (SS), -22.1 (TT), -39.3 (FF) final
     - 11 edges, total 15
     - 25,059 after the second pass (76,585 after the first)
     - 13,839 placed
   * - r32
     - 0e36b78
     - ``make signoff`` at 2c9aadb on r31's global route: the detailed route
       run to its tenth pass
     - -213.4 (final)
     - -115.6 (final)
     - -10.9 (SS), -24.0 (TT), -41.0 (FF) final
     - r31's (11 edges, total 15)
     - 162 after the tenth pass (22,538 after the third)
     - 13,839 placed
   * - r34
     - 0e36b78
     - ``make signoff`` from an empty build folder at e86463f, 4 h 31 min
     - -165.9 (final)
     - -55.2 (final)
     - -11.7 (SS), -14.6 (TT), -20.5 (FF) final
     - 5 edges, 0 after repair
     - 25 after the tenth pass (20,513 after the third)
     - 13,803 placed
   * - r34a to r34c
     - 0e36b78
     - tree stage on r34's placement: clock gates split, delay-buffer derate,
       no latency balancing
     - -86.3 (r34a, tree stage)
     - -2.7 (r34a)
     - 12.4 (SS), 8.6 (FF) r34a
     - not run
     - not run
     - not read
   * - r34d
     - 0e36b78
     - flavour-swap ECO on r34's routed database (flow timing)
     - -124.9 (from -165.9)
     - -7.2
     - 22.4 (SS), -0.4 (FF)
     - r34's
     - r34's route unchanged
     - not read
   * - r35
     - 0e36b78
     - ``make signoff`` at ad1e28b on r34's route, with the ECO stage
     - -89.0 (final)
     - -5.4 (final)
     - -11.7 (SS), -14.6 (TT), -20.5 (FF) final
     - r34's
     - r34's route unchanged
     - not read
   * - r36
     - 0e36b78
     - ``make signoff`` from an empty build folder, flow of 1b5af36 (split
       clock gates, ECO on extracted references), 6 h 31 min
     - -117.9 (final)
     - -13.6 (final)
     - met in func (21.0 SS, 4.8 FF); shift -29.9 (FF, rst_n)
     - 2 edges, 0 after repair
     - 154 after the tenth pass (24,003 after the third)
     - 20,844 final with macros
   * - r36a
     - 0e36b78
     - trial from r36's tree: constraints read over the estimate, slew
       repair at global route; stopped there with GRT-0229
     - -94.3 (global route, before repair)
     - -24.2
     - -15.3 (FF, global route)
     - 14 edges
     - not run
     - not read

   * - r37a
     - fd53f0d
     - trial to global route: ``scan_en`` timed in shift, reset-pin hold in
       the flow, slew repair at the tree stage (flow of c77d928)
     - -79.0 (global route, after repair)
     - -1.2
     - 3.9 (SS), -3.5 (FF) at global route
     - 2 edges, 0 after repair
     - not run
     - 20,894 at global route
   * - r37b
     - fd53f0d
     - trial to global route: r37a with the keep-out in the CAM's exit gap
     - -26.6 (global route, after repair)
     - -0.1
     - 10.6 (SS), 1.9 (FF) at global route
     - 2 edges, 0 after repair
     - not run
     - 20,924 at global route
   * - r37
     - d560803
     - ``make signoff`` from an empty build folder of the repaired RTL,
       resumed with the staged detailed route of a9eabb3; 29,033 violations
       after the two full passes, first repair stage stopped unfinished,
       build folder lost with the machine
     - -50.6 (global route, after repair)
     - -0.4
     - 15.5 (SS), 4.4 (FF) at global route
     - 2 edges, 0 after repair
     - 29,033 after the full passes
     - 20,946 at global route
   * - r38a
     - d560803
     - trial to global route on a new machine, for its stage times (flow of
       db41e79)
     - -56.5 (global route, after repair)
     - -3.3
     - 14.3 (SS), 9.2 (FF) at global route
     - 4 edges, 0 after repair
     - not run
     - 20,944 at global route
   * - r38b
     - 7244802
     - ``make signoff`` of the first RTL with fair bank arbitration; the global route's
       timing repair stopped with GRT-0232
     - -213.9 (global route, before repair)
     - -69.3
     - -21.4 (SS), -27.5 (FF) at global route, before repair
     - 14 edges
     - not run
     - not read
   * - r38
     - 6b52930
     - ``make signoff`` from an empty build folder of the RTL of 6b52930
       (flow of 10b7d28); stopped in the detailed route's repair stage when
       the session ended, and its build folder went with the machine (-20.1
       ps at placement)
     - -62.6 (global route, after repair)
     - -2.2
     - 3.7 (SS), 3.0 (FF) at global route
     - 6 edges, 0 after repair
     - 38,410 after the two full passes
     - 20,834 at global route
   * - r39
     - 7d7e811
     - ``make signoff`` from an empty build folder of the RTL with the set
       wait (flow of 10b7d28 to global route); the route went on from pass
       0 with the stages of ee3e841, and its repair stage stopped with
       DRT-1231 in the first repair pass; a third start went on past that
       pass and was ended by the session's stop before it wrote its
       database (-6.2 ps at placement)
     - -47.4 (global route, after repair)
     - -0.60
     - 15.7 (SS), 5.8 (FF) at global route
     - 10 edges, 0 after repair
     - 93,102 after pass 0, 1,546 after pass 1, 528 after the fourth
       repair pass (not saved)
     - 20,797 at global route
   * - r40
     - 7d7e811
     - ``make signoff`` from an empty build folder of the same RTL and flow
       as r39 (flow of 72caffe; ``make signoff`` fix of 7358482) on a faster
       machine, to its end: SIGNOFF FAIL; the repair stage caught the
       stopped first repair pass and went on, but the routed database that
       it wrote held pass 0's violations (sign-off 72,449 routing markers,
       2,838 LVS shorts); the gate simulation fails on the RTL
     - -105.4 (extracted, after the ECO; -177.3 before it)
     - -4.89
     - 23.5 (SS), 4.4 (FF) in func
     - 10 edges, 0 after repair
     - 416 by the router's count after the repair passes, not in the
       written database; 93,102 after pass 0
     - 20,797 at global route, as r39
   * - r41
     - 9699a8b
     - ``make synth``, ``global-route`` and ``detailed-route`` from an
       empty build folder of main's RTL (every mend of issue 47) with the
       flow of 79f60dc (checkout 0a9f2f5) on a slower machine; the seventh
       repair pass (clip offset -7) stopped the router with DRT-1231 on
       ``u_tracker.prior[1]_reg/D`` and the stage stopped without writing
       its database; nothing after the route ran
     - -33.6 (global route, after repair)
     - -0.91
     - 10.6 (SS), 0.2 (FF) at global route
     - 9 edges, 0 after repair
     - 95,185 after pass 0, 1,528 after pass 1, 354 after the sixth
       repair pass (not saved)
     - 20,762 at global route
   * - r42
     - 9699a8b
     - the second stage of the detailed route again on r41's pass 0 with
       the flow of 376b6f2 (checkout 430baeb), then every stage to the
       views and ``signoff run``: SIGNOFF FAIL; the stage ended without a
       stop, but the routed database is not the router's result (sign-off
       74,057 routing markers, 2,919 LVS shorts); crossings fails on the
       AHB bridge's reset_take record
     - -94.7 (extracted, after the ECO; -224.7 before it)
     - -4.82
     - 25.8 (SS), 0.4 (FF) in func; -145.2 (SS) in shift, scan_en
     - 9 edges, 0 after repair (r41's)
     - 354 by the router's count after the sixth repair pass, not in the
       written database
     - 20,762 at global route (r41's)

Synthesis slack (r01, r02) is without wires. The records below give the cause
and the fix that followed each run. ``runs/signoff.csv`` is written by
``signoff run --record`` and holds the figures of the last recorded run
(r42; r31 ran in a worktree where the record check was not applicable).
Hold and setup at the tree stage and at global route up to r32 were
estimated without the clock wires (r32, section 4).

2. Records
----------

- `r01 and r02, first synthesis <r01_r02_synthesis.rst>`_
- `r03, first placement <r03_first_placement.rst>`_
- `r04, timing-driven placement that did not finish <r04_fanout_repair.rst>`_
- `r05 and r06, placement at depths 64 and 48 <r05_r06_placement.rst>`_
- `r07 to r09, the committed flow from a clean clone <r07_clean_clone.rst>`_
- `r10, code coverage of the bench runs <r10_coverage.rst>`_
- `r11 and r12, placed timing with repair at placement <r11_r12_placed_timing.rst>`_
- `r13, global-route congestion and the routing reserve <r13_congestion.rst>`_
- `r14, clock tree and global route of the design <r14_clock_tree_and_global_route.rst>`_
- `r15, scan chains grouped by clock net <r15_scan_groups.rst>`_
- `r16 and r17, macro grid and routing reserve <r16_r17_routing.rst>`_
- `r18 and r19, routing reserve by band and a relief trial <r18_r19_band_reserve.rst>`_
- `r20, global-route trials on r18's clock tree <r20_route_trials.rst>`_
- `r21, register-keeping synthesis to global route <r21_register_keeping_synthesis.rst>`_
- `r22, crossing table, unit regions and a leaner netlist <r22_unit_regions.rst>`_
- `r23 and r23a, one-round netlist, balanced gates, first route <r23_one_round_netlist.rst>`_
- `r24, a search address register for each CAM <r24_search_address_copies.rst>`_
- `r25 and r26, one reserve over the core, and an ECO stage <r25_r26_uniform_reserve_and_eco.rst>`_
- `r27, the snoop tracker's CAM in a region of its own <r27_cam_region.rst>`_
- `r28, a taller CAM box, cell padding, and two routing passes <r28_cam_fill_and_padding.rst>`_
- `r29, a wider M9 grid, judged on the placed design <r29_m9_grid.rst>`_
- `r30, sign-off of the wider M9 grid, and the M5 straps <r30_m9_signoff_and_m5_straps.rst>`_
- `r31, M5 straps at half density west of the macros <r31_m5_straps.rst>`_
- `r32, the route run to its tenth pass, an ECO trial, and the tree stage's clock parasitics <r32_route_passes.rst>`_
- `r34 and r35, a whole make signoff, the routed ECO, and split clock gates <r34_r35_full_run_and_eco.rst>`_
- `r36, make signoff with split clock gates and the ECO on extracted references <r36_split_gates_full_run.rst>`_
- `r37a, r37b and r37, the repaired RTL and the CAM exit gap <r37_repaired_rtl.rst>`_
- `r38a, r38b and r38, fair bank arbitration RTL and a new machine <r38_bank_arbitration_rtl.rst>`_
- `r39, the set wait RTL on a slower machine <r39_set_wait_rtl.rst>`_
- `r40, the set wait RTL from an empty build folder <r40_set_wait_rtl_full_run.rst>`_
- `r41, the mended RTL of main from an empty build folder <r41_mended_rtl_full_run.rst>`_
- `r42, the route's second stage on r41's pass 0, and sign-off <r42_mended_rtl_second_stage.rst>`_
- `Project state up to run r21 <history.rst>`_

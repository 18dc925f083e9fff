===========================================
r39: the set wait RTL on a slower machine
===========================================

1. Cause
--------

Grants queued in one filter bank drained at one every three to five cycles,
so a read of a grant's set sampled at the bound of the interface document's
section 5.3 could still allocate ahead of the grant and take a victim. With
twelve grants of one bank and no snoops, 29 of 192 check reads of the bench's
``grant_train`` did, and with twenty grants and a host snoop lookup of the
bank every cycle 126 of 320. The RTL of 7d7e811 holds a caching read at the
head of the request queue while a read of its set has sent GO and data and
the filter has not yet taken its grant (plan, section 6, rule 6), and section
5.3 became an ordering rule. The change reaches the ports, so the layout
starts again from synthesis. The flow is that of 10b7d28, as in r38.

The machine was replaced before this session, and r38's build folder went
with it, so r39 began from an empty build folder (``make signoff THREADS=8``
in a detached worktree at 7d7e811, from 05:24 UTC on 25 December).

2. Stage times
--------------

A probe of main before the change (2935d5a, the RTL of r38) ran to the tree
stage first, and r39 then ran the same stages. This machine is slower than
r38's:

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage (s)
     - r36, old machine
     - r38a
     - probe
     - r39
   * - Placement (``3_3_place``)
     - 224
     - 412
     - 610
     - 722
   * - Tree stage repair (``4_4_repair``)
     - 415
     - 1,032
     - 1,683
     - 1,504
   * - Global route (``5_1_groute``)
     - 540
     - 1,405
     - not run
     - 2,436

The probe's placement and r39's tree stage ran beside one-core bench builds
and a sign-off function check. Those stages take 1.5 to 1.8 times as long
as r38a's, but the detailed router's first pass took 80 minutes against
r38's 93 (section 4). Scaled from that pass, r38's second (2 h 29 min) and
incremental (over 90 minutes) passes and r36's repair passes (108 minutes
on the old machine, about 2.5 times as fast), the detailed route alone
would take about 9 to 11 hours here, so ``make signoff`` from an empty
build folder cannot end within one session on this machine, and its stages
survive between sessions only if the machine is kept. With the route's
stages of ee3e841 (section 4) the incremental pass falls away and the
stepped pass 1 took 2 h 5 min; the repair passes' time is not known.

3. Synthesis to global route
----------------------------

Synthesis gave 75,955 standard cells (15,495 flops, one more than r38 for
``set_wait``) and placement ended at -6.2 ps (r38: -20.1 ps). The tree
stage's fresh hold was 18.2 ps (SS) and 6.3 ps (FF). At global route::

   route: 10 overflowed edges at global route
   route: global route: slow setup -161.9 ps (TNS -40849.3), hold 1.3 ps (TNS 0.0); fast setup 154.9 ps (TNS 0.0), hold -29.5 ps (TNS -721.5)
   route: 0 overflowed edges after repair
   route: after repair: slow setup -47.4 ps (TNS -598.0), hold 15.7 ps (TNS 0.0); fast setup 166.4 ps (TNS 0.0), hold 5.8 ps (TNS 0.0)
   route: 0 antenna violations at global route

The worst path after repair runs from ``fab_snp_addr[26]`` through the
request queue's line compare into ``request_snoop_conflict_reg`` (-47.4 ps),
with the capturing register's clock 85 ps earlier than the input's reference.
The report gives the five worst paths of ``clk``: that one, the snoop
engine's search address, a filter bank's row into ``alloc_res_victim_addr``,
and two from a tracker entry's ``row_kind`` into ``u_tracker.read_select``.
The completion port's path into ``read_select``, r38's worst, is not among
them, and none of the five passes through ``set_wait``.

4. Detailed route
-----------------

The full stage (passes 0 and 1 on 14 threads, flow of 10b7d28) started at
07:01 UTC. Pin access, track assignment and data preparation took about 4
minutes, and pass 0 ended at 08:19::

   [INFO DRT-0199]   Number of violations = 93102.
   [INFO DRT-0267] cpu time = 17:32:32, elapsed time = 01:19:37, memory = 37951.43 (MB), peak = 41365.23 (MB)

r38's pass 0 left 97,868 in 1 h 33 min. The machine had up to 46.4 GB in
use during the pass, with no swap, while one bench build ran beside it.
Pass 1 was 20% done at 08:52 UTC when the session's stop ended the run.
The router's snapshot after pass 0 (``5_2_1_full_snapshots/drt_iter0.odb``)
was kept in the build folder, and the machine was kept for the next
session.

The repair stage of that flow opened with an incremental pass, which only
finds the violations of the loaded wires again (82 minutes in r37), because
the router keeps its markers in memory only. Before the run, this was
tried on OpenROAD-flow-scripts' gcd example on ASAP7 (two threads): one
full pass left 63 violations, which the database keeps as 63 markers of
category DRC. Reloaded, a repair pass reported 0 violations and changed
nothing, because the router does not read the stored markers; an
incremental pass over the same database counted 49.

From ee3e841 the route's stages are split after pass 0 instead
(``flow/pnr/droute_settings.tcl``): ``5_2_1_full`` runs pass 0, and
``5_2_route`` loads its wires and runs pass 1, which reroutes every net of
each clip and so needs no markers, and then the repair passes. On the gcd
example (two threads), a stepped pass 1 with the router's offset of -2
stopped the router with an assertion in ``initDR_mergeBoundaryPin``, since
the first pass of a session sets up clips only for offset 0; run as the
router's pass 0 offset it left 52 violations, no fewer than the reloaded
wires held. With one repair-mode pass first, which with no markers routes
nothing and took no measurable time, the stepped pass 1 ran with its own
offset and left 6 violations, and one repair pass then left 0; passes 0 and
1 in one run of the router had left 9.

r39 went on with that flow (ee3e841; the worktree moved to 5715906, which
changes comments only, while the stage ran; rtl/ equal to 7d7e811's, flow/
up to global route equal to 10b7d28's). The snapshot after pass 0 was copied into
the build folder as ``5_2_1_full.odb``, the output of the new full stage,
whose pass 0 is the same computation, and ``make signoff THREADS=8`` went
on in the same worktree from 09:24 UTC.

The repair stage's pin access and track assignment took about 5 minutes,
the opening repair-mode pass printed nothing and pass 1 began at once,
as on the gcd example, and pass 1 ended after 7,522 s (2 h 5 min; the router's peak was 47,225 MB of
the machine's 48,327 MB, with no swap) with 1,546 violations::

   route: repair: full pass 1, 1546 violations, 7522 s
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0     26      0     10      0     18      0      6      0
   EOL                  0     34      0      4      0      6      0      0      0      1      0      0
   Metal Spacing       18     50      0    189      0     33      0      5      0    247      0      3
   Recheck              2    293      0    105      0     12      0      0      0      0      0      0
   Short                0     66      2     32      0     43      0      3      0     68      0      1
   eolKeepOut           0    224      0     19      0     22      0      0      0      2      0      2

r37's pass 1, run in one session with its pass 0, had left 29,033. The
figure is the router's own count of that pass and was not checked in any
other way: the stage wrote no database after the pass. The first repair
pass (offset 0) then stopped the router 3 minutes in::

   [ERROR DRT-1231] Pin u_snoop.response_op\[55\]_reg/D does not have access point
   Error: route_detail.tcl, 78 DRT-1231

The stage ended with an error at 11:39 UTC and wrote nothing, so pass 1's
wires are lost; ``5_2_1_full.odb`` (pass 0) is still in the build folder.

What was read after the stop, on the pass 0 database and in a session that
ran only the router's pin access over it:

* The pin is the D input of an ``SDFHx1_ASAP7_75t_L`` scan flop, whose
  pin shape includes an M2 bar 152 nm long. The preferred access point
  that the database stores for the pin is on M2, and the new session's pin
  access left it unchanged.
* Pass 0's wire of its net (``_020195_``, driven by ``_120984_/Y``) ends
  on the pin with an M2 segment from x 55,845 to 55,881 nm (y 19,863 nm)
  and an M2 to M3 via at x 55,881 nm. How these points lie against the
  pin's access points was not worked out.
* In OpenROAD's source (the detailed router's set-up of a clip's nets), the
  router finds a net's pins in a clip at the ends of the net's wires and
  vias inside the clip, and stops with DRT-1231 when such a pin has none of
  its access points inside the clip. A wire end on a pin, in a clip whose
  edge crosses the pin away from its access points, gives this error.
  Which wire of pass 1 did so was not seen, since pass 1's wires were not
  saved.

Whether the same happens in a route that never reloads was not tried; the
sign-off guide reports the same error in ECO routes on routed blocks. The
violation markers live only in the router's memory, so a pass stopped in
the repair stage cannot be taken up again from a saved database without
another full pass. From 72caffe the repair stage therefore catches a
stopped pass, reports it, and goes on with the next pass, whose clips are
offset differently. Before the third start below, that path was tried
only with stand-ins for the router's commands.

A third start of the repair stage (``make detailed-route`` at 72caffe in
the same worktree; ``5_2_1_full.odb`` dated after the changed scripts by
hand, since its pass 0 is unchanged) began at 12:00 UTC. It repeated the
second start's counts up to the stop: pass 1 left 1,546 violations again
(7,893 s this time, beside the checks and builds of section 6 for its
first 36 minutes), and
the first repair pass stopped on the same pin. The stage then went on::

   route: repair: full pass 1, 1546 violations, 7893 s
   route: repair: repair pass 0 stopped after 312 s: DRT-1231
   route: repair: repair pass 1, 875 violations, 1083 s
   route: repair: repair pass 2, 619 violations, 949 s
   route: repair: repair pass 3, 528 violations, 745 s

So the router goes on after a stopped pass, and the next passes, with
their clips offset differently, lower the count. Whether the wires of the
stopped pass's finished clips are sound is not known until the stage
writes them. The stage had not ended when it was stopped with the session, at
about 15:10 UTC; at 16 to 18 minutes a pass, its last four repair passes
and the save would have taken about another hour. The build folder keeps
every stage up to ``5_2_1_full.odb``, and a kept machine resumes at
``5_2_route``, which takes about 4 hours from its start.

5. Function check of the RTL
----------------------------

``signoff run signoff/cxlha.toml --only design,bench,mutants,coverage -j 4``
on 8957284 (the RTL of 7d7e811 with the bench's grant trials in
``test=victim_full``), in a detached worktree where the lock check does not
apply, took 1,183 s beside r39's tree stage:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Group
     - Result
   * - design
     - 14 of 14
   * - bench
     - 16 of 16; the twelve runs took 41 s together, over the 40 s that the
       command asks for
   * - coverage
     - 4 of 4
   * - mutants
     - 29 of 30 (survivor 21), 18 of 20 in control (survivors 100 and 109)

The command describes survivor 21 as ``u_tracker.grant_held stuck at 0 in
'grant_held <= 1'b0;'``. With the set wait a dropped grant is picked again,
so it only delays the grant and the reads of its set.

6. Project checks on the global-route database
----------------------------------------------

With the repair stage stopped, ``make checks
CHECK_ODB=build/pnr/5_1_groute.odb CHECK_DIR=build/checks_groute`` ran the
project's scan shift, four-state and SLVT checks on r39's global-route
database (11:55 to 12:15 UTC, beside the third start of the route and the
trace builds). They are the final database's checks run on an earlier
stage: the tree, the hold buffers and the route's repairs are in it, the
ECO's swaps and the fill are not::

   scan_shift_sim: PASS, 16 chains, 15485 stages, 1313 cycles at 10 ns, 280 bits of pattern read back from every chain
   xstate_sim: PASS rtl, 1079 clk and 478 hclk samples of 14 control outputs, 16 credit returns, 24 wait states
   xstate_sim: PASS netlist build/synth/cxlha.v, 1081 clk and 478 hclk samples of 14 control outputs, 16 credit returns, 24 wait states
   xstate_sim: PASS netlist build/checks_groute/5_1_groute.v, 1081 clk and 478 hclk samples of 14 control outputs, 16 credit returns, 24 wait states
   slvt_share: 2672 SLVT of 93524 standard cells, 2.86% (2.10% of their area), 5043 taps, fillers and decaps not counted
   checks: PASS, scan-shift xstate slvt-share

The trace comparison's three Verilator builds (``make -j3 trace-compare
trace-compare-selftest shape-check shape-check-selftest``) ran from 11:55
UTC. At 12:36 the route's pass 1 had taken the machine to 231 MB of free
memory and 5.7 GB of swap, and the builds were stopped and removed before
they ended, so the trace comparison has not run on this RTL yet. The shape
check then ran alone (``make shape-check shape-check-selftest``, and
``scripts/shape_check.py`` on the global-route netlist): the synthesized
netlist and the global-route netlist each hold 8 ``fakeram_256x64`` and 2
``fakeram7_64x28`` (75,955 and 98,567 standard cells) and pass, and the
256x128 case fails as it should. The check of the final netlist
(``shape-check-final``) waits for the route.

=====================================================================
r38a, r38b and r38: fair bank arbitration RTL and a new machine
=====================================================================

1. Cause
--------

The RTL was repaired again (fair filter bank arbitration, snoop responses
ahead of miss answers, a pick of their own for read grants, which reached the
filter late), and in the same work for two further cases of the same cause: a
GO served by the request tracker losing ``h2d_rsp`` to GOs sent from
completions, and a snoop response losing each ``fab_srsp`` credit to miss
answers. These changes go into the layout that r37 had started for d560803, so
the layout starts again from synthesis.

The machine was replaced once more before this session, and the build folder
of r37 went with it. Nothing of r37's saved stages could be reused.

2. Stage times on this machine (r38a)
-------------------------------------

Run r38a took the RTL of d560803 (main at db41e79) through global route with
8 threads, to measure the new machine against the figures of r36 and r37:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage
     - r36, old machine (s)
     - r37, previous machine (s)
     - r38a (s)
   * - Placement (``3_3_place``)
     - 224
     - 561
     - 412
   * - Tree stage repair (``4_4_repair``)
     - 415
     - 1,591
     - 1,032
   * - Global route (``5_1_groute``)
     - 540
     - 1,522
     - 1,405

Synthesis and the floorplan took about 4 minutes. At global route r38a
matched r37: 4 overflowed edges before repair and 0 after, setup -56.5 ps at
SS (TNS -3.3 ns) after repair, hold 14.3 ps (SS) and 9.2 ps (FF). Its worst
path ran from ``fab_cmp_valid`` into ``u_tracker.read_select[44]``.

3. The first layout of the new RTL (r38b)
-----------------------------------------

Run r38b was ``make signoff`` of the RTL as it stood at 7244802, before the
last two cases were mended, started so that the layout would not wait for
them. Synthesis gave 76,301 standard cells (73,961 for d560803). Placement
ended at -60.1 ps, all ten worst paths from ``fab_cmp_valid`` into
``u_tracker.read_select``::

   555.00  555.00 ^ input external delay
    55.49  610.49 ^ fab_cmp_valid (in)
   ...     (NOR2, AND5, AOI211, OA21, AOI22, NAND2, OAI22, AND2)
    0.46 1117.22 v u_tracker.read_select[8]_reg/D (SDFHx1_ASAP7_75t_L)
   -60.09   slack (VIOLATED)

The new grant pick had put the completion valid at the head of a four-way
priority chain (completion, grant, write-back, service pick) that chooses the
tracker's read row, so the late input passed through every level of it. At
global route r38b had 14 overflowed edges and setup -213.9 ps at SS (TNS
-69.3 ns), hold -21.4 ps (SS) and -27.5 ps (FF). The timing repair then
stopped the stage::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.
   Error: route_global.tcl, 109 GRT-0232

The first route is run with ``-allow_congestion``, but the incremental route
that the repair opens was not, so the repair's own rerouting stopped on the
overflow that it was still removing.

Two changes followed:

- 6b52930: the other sources of the read row are chosen without the
  completion valid, which then drives only the last two-way select. The
  logic is the same, and the bench passed unchanged.
- 10b7d28: ``global_route -start_incremental`` gets the same overflow
  allowance as the first route. The stage still reports the overflowed edges
  after the repair, and the detailed route needs none.

4. The layout of the repaired RTL (r38)
---------------------------------------

Run r38 is ``make signoff`` from an empty build folder of the integration
branch (RTL of 6b52930, flow of 10b7d28), 8 threads, detailed route on 14.
Synthesis gave 76,306 standard cells. Placement ended at -20.1 ps
(``u_sf.g_bank[2].u_bank.s1_row[7]`` into ``alloc_res_victim_addr[9]``), and
no path from ``fab_cmp_valid`` is among the ten worst.

The detailed route now runs as two saved stages (e45b8d4): the two full
passes, then one incremental pass and all seven repair passes. r37's second
repair stage would have paid a second incremental pass of about 80 minutes.
On OpenROAD-flow-scripts' gcd example on ASAP7 the two stages ended with 9
and 0 router violations, the incremental pass found 13 in the reloaded wires,
and a stage name of the old three-stage flow stops with an error. OpenROAD's
stand-alone checker (``drt::check_drc``) found 2 M2 corner-spacing markers in
gcd's final route where the router counted 0. That difference was not
followed up.

The tree stage's repair took 1,425 s and left -37.9 ps at SS (into
``request_snoop_conflict_reg``), and its hold pass left -17.2 ps (SS) and
-22.0 ps (FF) on 14 inserted buffers. The global route took 2,877 s, with
the sign-off function check running beside it:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Global route
     - r37 (d560803)
     - r38a (d560803)
     - r38
   * - Overflowed edges, before and after repair
     - 2, 0
     - 4, 0
     - 6, 0
   * - Setup at SS after repair (ps)
     - -50.6
     - -56.5
     - -62.6 (TNS -2.2 ns)
   * - Hold at SS and FF after repair (ps)
     - 15.5, 4.4
     - 14.3, 9.2
     - 3.7, 3.0
   * - Cell area (um2)
     - 20,946
     - 20,944
     - 20,834

The worst path at global route runs again from ``fab_cmp_valid`` into
``u_tracker.read_select[35]`` (-62.6 ps), whose completion valid now drives
only the last select but still fans out to 48 rows within the 556 ps that the
input budget leaves. The detailed route's full stage started at about 20:33
UTC on 14 threads. Its pass 0 was half done after 28 minutes (32.4 GB in
use), against about 40 minutes for the same point in r37, so the two full
passes take about 2 to 2.5 hours here. The stage had not ended when this
record was last written, and the session's end may stop it. Each finished
pass leaves its snapshot in ``5_2_1_full_snapshots`` of the build folder.

5. The detailed route's full passes (r38, second session)
---------------------------------------------------------

The first start of the full stage ended at about 21:00 UTC on 24 December,
with pass 0 half done: the stage's process was killed (make reported
``Killed`` and went on living), and the log holds no error of its own. The
cause was not recorded. The kernel's out-of-memory kill is the likely one,
since the router held 32.4 GB with the function check's builds beside it on
a machine of 47 GB. The stage was started again from ``5_1_groute.odb`` at
21:37 UTC, with no other large job beside it, and a 16 GB swap file in
place. It ended at 01:42 UTC on 25 December:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Full stage (14 threads)
     - Pass 0
     - Pass 1
   * - Router violations after the pass
     - 97,868
     - 38,410
   * - Elapsed
     - 1 h 33 min
     - 2 h 29 min (4 h 02 min in all)
   * - Peak memory
     - 42.4 GB
     - 45.8 GB

The stage time in all was 14,685 s, and the database has 0 unrouted nets
and 0 antenna violations. The count after pass 0 is close to r27's
(97,955). In pass 1 the machine had 43 to 48 GB in use, the router 44.9 GB
of it, and up to 3.4 GB went to swap while one-core bench builds ran
beside the route. The repair stage (one incremental pass and up to seven
repair passes on the saved wires) began at 01:46 UTC. Its incremental
pass was 90% done at 03:13 UTC, with 34,067 violations counted at 80%, and
the stage had not ended when this record was last written. The stage saves
nothing until its end, so a stop before then restarts it from
``5_2_1_full.odb``.

The session stopped before the repair stage ended, and the machine was
replaced before the next one, so r38's build folder and its saved stages
are gone. r38 reached the detailed route's full passes and no further.

6. Function check of the same RTL
---------------------------------

``signoff run signoff/cxlha.toml --only design,bench,mutants,coverage -j 4``
was run on 08026a2 (the RTL of 6b52930 with the bench's grant pair trials
and the two turn tests) in a detached worktree, where the lock check does
not apply, and took 1,032 s:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Group
     - Result
   * - design
     - 14 of 14
   * - bench
     - 16 of 16, the twelve runs in 40 s together
   * - coverage
     - 4 of 4
   * - mutants
     - 30 of 30; 18 of 20 in control (17 by a failing run, mutant 102 by
       a hang in ``test=reset_hclk``; survivors 100 and 109, the
       equivalent pair of the plan)

Mutant 21 is caught by the grant pair trials of ``test=victim_full``.

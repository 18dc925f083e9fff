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
survive between sessions only if the machine is kept.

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

The full stage (passes 0 and 1 on 14 threads) started at 07:01 UTC. Pin
access, track assignment and data preparation took about 4 minutes, and
pass 0 ended at 08:19::

   [INFO DRT-0199]   Number of violations = 93102.
   [INFO DRT-0267] cpu time = 17:32:32, elapsed time = 01:19:37, memory = 37951.43 (MB), peak = 41365.23 (MB)

r38's pass 0 left 97,868 in 1 h 33 min. The machine had up to 46.4 GB in
use during the pass, with no swap, while one bench build ran beside it.
Pass 1 started at 08:19 UTC and was 20% done at 08:52, when this record was
last written. The snapshot after pass 0 (``5_2_1_full_snapshots/drt_iter0.odb``)
is kept in the build folder. If the full stage ends and the machine is kept,
``make signoff`` in the same worktree resumes at the repair stage
(``5_2_route``).

Before the run, the detailed route's resume was tried on
OpenROAD-flow-scripts' gcd example on ASAP7 (two threads): one full pass
left 63 violations, which the database keeps as 63 markers of category DRC.
Reloaded, a repair pass (``detailed_route_step_drt`` with rip-up of marked
clips only) reported 0 violations and changed nothing, because the router
does not read the stored markers. An incremental pass over the same
database counted 49. A repair stage must therefore open with the
incremental pass, as ``5_2_route`` does, and a count from a repair pass run
straight after a reload is not a result.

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

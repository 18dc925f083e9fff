==========================================================
r37a, r37b and r37: the repaired RTL and the CAM exit gap
==========================================================

1. Cause
--------

The RTL was repaired at d560803 (snoop-cap deadlock, request starvation by
snoops of its line, reset synchronizers that asserted two edges late, a
fab_srsp code for RspVFwdV, filter updates sent with their port event). Such
changes need a new layout from synthesis. The flow changed with it:

- ``shift`` holds only ``test_mode`` by case analysis, so ``scan_en`` is timed
  at the shift period. The flow bounds ``scan_en`` by 7 ns in place of a setup
  false path, and keeps the hold check from ``rst_n`` and ``hrst_n``, which
  r36 missed in shift by 29.9 ps.
- The tree stage runs ``repair_design`` after the gate copies and the tree.
  In r36 the 710 gate copies shared one scan-enable net, whose SE pins saw
  2.2 ns of slew at sign-off.
- A hard placement blockage keeps every cell out of the gap between the snoop
  CAM's box and the payload macros (x 82.0 to 85.96 um, y 62 to 93 um), where
  r36's route left 145 of its 154 violations.

2. Trials at global route
-------------------------

Both trials ran the RTL of fd53f0d (before the repairs) from synthesis to
global route in worktrees, r37a with the constraint and tree-stage changes
(c77d928) and r37b with the keep-out as well. The placed design of r37a had
378 cells in the gap window (x 82 to 88 um, y 69 to 86 um) at 10.6 signal
pins per um2, the densest of the windows read around it (8.4 to 9.4).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - r37a
     - r37b (keep-out)
   * - Placement, slow WNS / TNS
     - -5.7 ps / -8.6 ps
     - -1.8 ps / -8.8 ps
   * - Tree stage, slew repair
     - 258 buffers on 100 nets
     - 262 buffers on 98 nets
   * - Tree stage after repair, slow WNS
     - -22.0 ps
     - -32.8 ps
   * - Hold buffers at the tree stage
     - 5,915
     - 6,300
   * - Global route, overflowed edges before / after repair
     - 2 / 0
     - 2 / 0
   * - Global route after repair, slow WNS / TNS
     - -79.0 ps / -1.171 ns
     - -26.6 ps / -0.056 ns
   * - Global route after repair, hold SS / FF
     - 3.9 ps / -3.5 ps
     - 10.6 ps / 1.9 ps
   * - Gap window at global route, cells and pins per um2
     - not read
     - 142 cells, 4.0 (east of the keep-out)
   * - Design area at global route
     - 20,894 um2
     - 20,924 um2

The worst path of r37a at global route was an input, ``fab_rdat_data[474]``,
through three HB4xp67 hold buffers (160 ps each at SS) into a read-data row,
so hold repair at the fast corner costs setup on the wide data inputs. The
global route cannot show whether the keep-out clears the detailed route's
spot. It kept overflow and timing no worse, so r37 carries it.

3. Run r37
----------

``make signoff THREADS=8 DROUTE_THREADS=12`` from an empty build folder at
d560803 started in a worktree at 03:27 UTC. Commits up to 89b30e4, which
change only the bench's grouping of runs, documents and records, were
checked out in that worktree while its layout stages ran. The repaired RTL
synthesized to 73,971 cells. To global route it gave the figures below, and
detailed routing started at 04:53 UTC.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - r37
   * - Placement, slow WNS / TNS
     - -2.2 ps / -13.9 ps
   * - Clock gates after the split, tree cells, gate delay buffers
     - 882, 3,267, 573
   * - Tree stage, slew repair
     - 269 buffers on 106 nets
   * - Tree stage after repair, slow WNS
     - -18.6 ps
   * - Hold buffers at the tree stage
     - 3,231
   * - Global route, overflowed edges before / after repair
     - 2 / 0
   * - Global route, slow WNS before / after repair
     - -155.2 ps / -50.6 ps (TNS -0.432 ns)
   * - Global route after repair, hold SS / FF
     - 15.5 ps / 4.4 ps
   * - Gap window at global route, cells and pins per um2
     - 128 cells, 3.3 (east of the keep-out)
   * - Design area at global route
     - 20,946 um2

The worst path at global route starts at ``fab_snp_addr[16]`` (555 ps of
input budget) and ends at ``request_snoop_conflict_reg``, through the compare
of a snoop at the port with the request being decided and the new terms
that leave late snoops out of a priority request's search (item 2 of the
repairs). The capture register's clock arrives 72 ps before the mean that
the budget counts from. Detailed routing, the ECO, the sign-off run and the
project's checks of r37 had not finished when this record was written.

The route's first pass had reached 90% with 59,343 violations after 1 h 36
min on 12 threads (40.1 GB in use) when the session that started r37 ended,
and the run was stopped there. The saved global route was kept.

4. The detailed route on this machine
-------------------------------------

The machine was replaced before r37. Every stage of r37 took 2.5 to 3.8
times as long as r36's on the old machine (placement 561 s against 224 s,
the tree stage's repair 1,591 s against 415 s, global route 1,522 s against
540 s), and the clean-clone CI took 25 minutes against 9.5 to 13.5 before.

The route stage was started again from r37's saved global route at 06:50 UTC
(``make signoff THREADS=8 DROUTE_THREADS=14`` in the same worktree, flow of
a50652e):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Pass
     - r36, after the pass (old machine, 12 threads)
     - r37, after the pass (14 threads)
     - r37 time (min)
   * - 0
     - 78,894 (37.3 min)
     - 81,685
     - 79.6
   * - 1
     - 26,725 (60.5 min)
     - 29,033
     - 120.5

Scaled by r36's passes, the ten passes of the stock schedule would take
about nine hours here, more than a session's eight. A route that is stopped
keeps its snapshots but not its stage, so ``make`` would start it again from
pass 0 in each session. The violations after pass 1 are spread over the die:
in the router's report no 20 um square holds more than 4.2% of them (the
densest at x 60 to 80 um, y 40 to 60 um), and the most common are end-of-line
keep-out on M2 (4,672), spacing on M3 (4,363) and end-of-line keep-out on M4
(2,976).

The route therefore runs as three saved stages from a9eabb3
(``flow/pnr/droute_settings.tcl``): the two full passes (``5_2_1_full``),
then two stages of repair passes (``5_2_2_repair`` with the router's passes
3 to 5, ``5_2_route`` with passes 6 to 9), each stepped one pass at a time
(``detailed_route -single_step_dr`` and ``detailed_route_step_drt``) and
opened by one incremental pass, which routes only nets without wires and
finds the violations of the loaded wires again. The third full pass is left
out: in r36 it took 61 minutes and removed 10% of the violations, where the
first repair pass after it removed 89%.

The stages were tried on OpenROAD-flow-scripts' gcd example on ASAP7 (two
threads): the full passes ended with 9 violations, the first repair stage
found 13 in the reloaded wires and ended with 0, and the second found 3 in
its reloaded wires and ended with 0. A route reloaded from its database thus
shows a few violations that the router did not count before writing it.
Given a global route as its input, a repair stage stops with ``route: 431
nets of 5_2_1_full have no wires``.

At 10:12 UTC the route of r37 had ended pass 1 and was stopped at the start
of pass 2. Its snapshot after pass 1 was copied into the build folder as
``5_2_1_full.odb``, the output of the full stage, whose passes 0 and 1 are
the same computation, and ``make signoff`` of a9eabb3 went on from there
with the build folder of r37.

Stage ``5_2_2_repair`` started at 10:13 UTC. After three minutes of pin
access and track assignment, its incremental pass took 82 minutes (4,928 s,
46.5 GB in use) and found 32,115 violations in the reloaded wires, where the
router had counted 29,033 before writing them. It costs about as much as a
full pass here, so each repair stage pays about 80 minutes before its first
repair pass. The stage had not ended when the session stopped and ended with
it. The build folder keeps every stage up to ``5_2_1_full.odb``, and the next
session resumes at ``5_2_2_repair``.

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

The first routing pass had reached 90% with 59,343 violations after 1 h 36
min on 12 threads (40.1 GB in use), where r36's first pass took about an
hour. At that pace the detailed route alone takes five hours or more, so
``make signoff`` of the repaired RTL does not fit the six hours of a session
even when it starts from the saved global route.

=================================================
r29: a wider M9 grid, judged on the placed design
=================================================

1. What was run
---------------

Static IR drop is the one sign-off item that does not wait for the route:
r28's sign-off run read 3.031% on VDD and 3.154% on VSS (22.1 mV) at the
filter macros, against 3% on each rail. Each trial takes r28's placed
database (``3_place.odb`` of ``make signoff`` at 01d53b3), removes the
supply wires and the M9 supply pins, rebuilds the grid with the grid
commands of ``flow/pnr/power.tcl`` and one setting changed, and runs the
body of ``flow/pnr/ir_estimate.tcl`` on it (the project's placed estimate:
slow corner, the same bump points, no routing). The driver script was a
scratch file outside the repository and is not committed; the settings of
each trial are given in full below.

A first set of trials left the M9 supply pins of the old grid in place, and
the grid generator then drew no M9 stripes at all (0 shapes, checked by a
count of the supply wires by layer); those figures are not used. With the
pins removed, the unchanged grid gives back r28's M9 (86 stripes,
21,699 um2), so the baseline row below is r28's own grid.

.. list-table::
   :header-rows: 1
   :widths: 10 40 16 17 17

   * - Trial
     - Change to the settings (width, spacing, pitch in um)
     - M9 area (um2)
     - VDD drop, placed estimate
     - VSS drop, placed estimate
   * - r29-0
     - none (M9 1.6, 0.4, 5.4)
     - 21,699
     - 16.76 mV, 2.66%
     - 16.94 mV, 2.69%
   * - r29a
     - M9 2.0, 0.4, 5.4
     - 27,124
     - 14.89 mV, 2.36%
     - 15.08 mV, 2.39%
   * - r29b
     - macro M8 straps 1.6, 0.4, 5.4 (core M8 as before)
     - 21,699
     - 16.41 mV, 2.60%
     - 18.17 mV, 2.88%
   * - r29c
     - M9 2.0, 0.4, 4.8
     - 30,593
     - 14.34 mV, 2.28%
     - 11.43 mV, 1.81%
   * - r29d
     - r29c and r29b together
     - 30,593
     - 14.28 mV, 2.27%
     - 11.38 mV, 1.81%
   * - r29e
     - r29c and core M8 straps 2.0, 0.4, 10.8
     - 30,593
     - 13.75 mV, 2.18%
     - 222.16 mV, 35.26% (VSS not fully connected; not used)
   * - r29f
     - M9 2.0, 1.0, 6.0 (the deck's 1.0 um spacing for wide M9)
     - 24,601
     - 15.55 mV, 2.47%
     - 15.59 mV, 2.47%

2. Diagnosis and what was taken
-------------------------------

- M9 carries the current from the bumps (40 um pitch, alternating nets, so
  a net's bumps are 80 um apart along a row) to the M8 straps. Widening it
  lowered both rails; the denser pitch of r29c lowered VSS by a third,
  which says the VSS drop of r28 was mostly along M9 between the VSS bumps.
- Wider straps over the macros (r29b) moved the VSS drop up (2.88%), so the
  macros' M8 stays as it is. r29e's VSS grid lost its connection somewhere
  (the drop of an open net); it was not looked into further.
- Taken: r29c (``m9_strap`` 2.0 0.4 4.8 in ``flow/pnr/settings.tcl``). M9
  carries no signals, so the change takes no routing track; the M8 straps
  and the via stacks from M5 to M8 are unchanged, so M6 and M7 keep their
  tracks.
- Spacing: the kit deck asks for 1.0 um between M9 edges when one of them
  is 1 um wide or more (its wide-metal spacing rule). The grid of r28
  already used 0.4 um between 1.6 um stripes, and r28's DRC check lists no
  M8 or M9 item among its failures, so r29c keeps that spacing. r29f,
  which meets 1.0 um, gives 2.47% on both rails; it is the fallback if the
  next DRC run lists the M9 spacing against this grid.

3. What is open
---------------

- The sign-off IR check reads the routed design with its own power figure,
  and on r28 it read about 14 to 17% above this estimate (3.031% against
  2.66% on VDD, 3.154% against 2.69% on VSS). Scaled the same way, r29c
  would read about 2.6% and 2.1%, but that is an extrapolation: the change
  has not been through ``make signoff`` yet, so the IR item stays open in
  signoff/pending until a sign-off run reads it.
- No routing, timing or clock run was made in this session; r28 remains
  the last sign-off run and the README's figures are r28's.

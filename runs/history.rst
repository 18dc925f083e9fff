==============================
Project state at earlier runs
==============================

1. Scope
--------

Sections 2 and 3 are the README's list of what was closed and what was open
at commit 2413524, after run r21, and section 4 its account after run r32.
They are kept here as the project's history. Each run has its own record,
and the README holds the present state.

2. Closed
---------

- Specification, interface, design review and integration notes in ``doc/``.
  A second reading of the plan gave four more cases (review findings 23 to
  26). Two were already closed in the RTL, and two are settled in the
  neighbours' contracts (a read ordered behind a snoop completes after the
  snoop's answer, and credit returns start after the block's first one);
  each has a directed test. No RTL changed.
- Two Murphi models (``make model``), which found five protocol holes; each is
  in the specification and the review table, and each counterexample is a
  bench test.
- The whole RTL at full size, the reference model and the self-checking bench;
  all twelve runs pass, with window sweeps of snoops against victims and
  evictions and the neighbours' contracts at their limits. The snoop-miss
  latency and the throughput goal are met. Coverage is 100% of lines and
  branches with one written exclusion.
- The filter rebanked onto eight 256x64 macros; the trace comparison and the
  shape check run, and each was seen to fail on a bad input.
- Synthesis, constraints for func, shift and the flow, floorplan, macro and
  pin placement, power grid, scan swap and stitching of 16 chains, placement
  with setup repair. Placed timing meets the placed bound of -56 ps (r16).
- RTL freeze at 99c22ab, with the outline fixed from the measured area.
- Clock tree with the SRAM clock pins on register leaves, timing and hold
  repair at both corners, and the project's clock check over every sink.
- The M8 straps over the filter macros are 0.8 um wide, so that the M6
  landings of their via stacks leave 444 of the 654 M6 tracks over a macro
  to the data crossing (396 were blocked before). Global-route overflow fell
  from 183 edges to 21 with the routing reserve of r15 (run r16).
- The project's own checks: scan shift through every chain, four-state
  outputs after each reset, SLVT share (``make checks``, ``make
  checks-selftest``; see ``doc/signoff_checks.rst``). All three pass on the
  final database of r18.
- Detailed route (first pass), fill, GDS and the hand-off views (LEF,
  Liberty of each corner written in a session of its own, netlist, SPEF,
  SDC) were made from the committed flow for the first time (r18).
- The sign-off drop analysis is fed at the assumed bumps
  (``signoff/cxlha_bumps.toml``, written by ``make power-sources``).
- The bench's device model no longer reads a cache entry that it does not
  hold: Verilator evaluated the last term of a combined condition without
  short-circuit and inserted a default entry, which from an all-ones start was
  a modified line of all-ones data. The random run then failed in the sign-off
  gate simulation from all ones on both netlists. ``make sim START=ones`` starts
  the RTL runs from all ones; all twelve pass from zeros and from ones. The
  RTL was not at fault and did not change.
- The sign-off configuration lists the 15 constant outputs, the 33 unread AHB
  inputs and the clk-hclk crossings (request and acknowledge synchronisers,
  data held under them, the two reset pins) with their reasons; structure and
  crossings passed on a stand-in of the final netlist (see the plan, section
  10.1).
- The GDS is streamed with the cell and macro LEFs read: with the technology
  LEF alone, every instance in a flipped row landed one row height off, which
  a trial LVS on a stand-in layout showed (247,506 cells off their places).
- The routing stages read their own settings file
  (``flow/pnr/route_settings.tcl``), so a change of the routing settings redoes
  routing and what follows, not the floorplan, placement and clock tree.
- Clean-clone ``.ci/run``s of e6c8733 (the synthesis change) and of c361392,
  the last commit that changes a file CI reads, each with an empty HOME,
  passed 11 of 11 steps: lock, design, bench, coverage and mutants, and the
  flow through placement with its checks and ``signoff run --early``. The
  placement of the first (run r21) reads a worst slack of -20.6 ps, as r16
  did, and a TNS of -187 ps against -44 ps.

3. Open
-------

- Routing. About 6,400 nets cross the band between x = 40 and 100 um against
  about 10,000 horizontal tracks before any reserve, and the detailed router
  cannot realize guides that use them: r17's zero-reserve guides left
  283,490 violations after the first pass, and r18's reserve outside the band
  left 1,650 overflowed edges and 223,228 violations (mostly M2 and M4 shorts
  and end-of-line keep-outs). Each further rip-up-all pass takes about two
  hours, so the stage stops after the first one. The crossings in that band
  have to come down (the control logic spreads from the west edge to x = 140
  um) before routing can close; a relief blockage over the tracker CAM made
  it worse (r19). Global-route trials (r20) put the shortage at about one
  horizontal layer: with M8 as a signal layer the overflow fell to a tenth,
  but the requirements keep M8 and M9 for power, so it is not used; more
  router iterations on M2 to M7 halved the overflow and took slow setup to
  -587 ps. The router's region adjustments also inflate the reported
  capacity of some layers (M3 by almost six times in r18), so overflow counts
  of runs that use them understate the shortage. Review finding 11 stays
  open.
- ``make signoff`` has not run from a clean checkout in one go. r18's stages
  were run one at a time from the committed flow on r16's clock-tree
  database, and r21 ran from a clean clone up to global route. Since no whole
  sign-off run with ``--record`` has ended, ``runs/signoff.csv`` has no row and
  the record check fails.
- Setup at the slow corner misses. After the clock tree it reads -44.2 ps
  (r16), and with global-route parasitics -231 ps before repair and -86.3 ps
  after it (TNS -1.89 ns, r17). The worst paths at global route run from the
  snoop lookup address register into the tracker's CAM match and hold
  decision, where an INVx1 drives the address fanout for 395 ps, and the
  launching register's clock arrives 48 ps after the capturing register's.
  r18 routes without the global-route repair, because with overflow each of
  its incremental updates reroutes the overflowed edges (no move in 30
  minutes), and no ECO stage on the routed database exists yet.
- Size. The design holds 96,819 standard cells after the clock tree against
  about 50,000 planned and the specification's ceiling of 100,000 (r21;
  96,453 in r16), so little room is left for repair buffers. Grouping the
  scan chains by clock net cut the hold buffers from 8,044 to about 4,500.
- The mutant check passes with no margin in the "all" draw: 26 of 30 (26
  needed), and 17 of 20 in control. The survivors are argued in the plan's
  verification section as not visible at the ports.
- A clean-clone ``.ci/run`` takes 45 to 46 minutes on the machine (e6c8733,
  c361392), against the aim of 20; the mutant check took 44 of them, beside the flow, and the
  bench and coverage about 24 each.
- The sign-off drop on the routed design is 3.01% on VDD and 3.11% on VSS,
  just over the 3% limit, at the filter macros (r18, assumed bumps).
- The routed clock tree misses its own limits with extracted parasitics
  (clk 580.7 ps of insertion and 176.5 ps of skew at SS): the clock nets lost
  their double-spacing rule for r18's global route and share the first-pass
  route's detours.
- Sign-off timing on r18: setup -430.9 ps at SS, hold -69 to -89 ps at every
  corner, and 10,413 pins over the slew limit. No ECO stage on the routed
  database exists yet.
- RTL comparison. The final netlist of r18 fails it at output
  h2d_req_uqid[6] and 2,789 register next states, and so does that run's
  synthesized netlist: Yosys recoded three state machines, moved the register
  in front of the tracker's opcode ROM behind it, merged two flops of the
  filter's result merge and replaced a flop without reset that only loads 1
  by a tie cell. The synthesis of e6c8733 keeps every register as the RTL has
  it, and the check passes on its netlist (6 of 6, trial on an unplaced
  database), at 82,309 cells against 83,104. Run r21 took it to global
  route, where it behaves as r18's netlist did; it has not been routed in
  detail or signed off.
- Two RTL arms are unreachable from the ports (the error arm of the tracker's
  ``filter_state()``, whose only call passes 0, and the bridge's wait-phase
  error arm, since the register bank never reports an error). Both are
  harmless and left as they are under the freeze.


4. Project state at run r32
---------------------------

The README's account of what was closed and what was open after run r32
(commit 206c66f), kept here when the README was shortened after run r35.

Closed: specification, interface, design review and integration notes;
protocol model check; RTL, reference model and self-checking bench with full
line and branch coverage and every mutant caught but two argued equivalent;
the filter rebanked onto 256x64 macros with the trace comparison and the shape
check; synthesis that keeps every RTL register, so that the RTL comparison
passes; a search address register for each CAM; the fixed outline; scan (16
chains) with the project's scan shift, four-state and SLVT checks; hand-off
views built by ``make views``; the global route's overflow, taken from 3,056 to
19 by holding the snoop tracker's CAM in one placement region (plan, section
9.1.1; runs r27 and r28); setup at TT and FF on the routed design; static
IR drop, within 3% on both rails since the wider M9 grid (runs r29 to r32).
The tree stage's insertion and skew, listed here as closed up to r31, are
open again: those figures left the clock wires out (run r32, section 4).

Open, each with its figure in ``signoff/pending``:

- Detailed route (review finding 11). ``make signoff`` now runs ten passes
  (2 hours 47 minutes at 12 threads, 43.9 GB peak of the machine's 47),
  which leave 162 violations (r32), nearly all at x = 84 to 88 um, y = 78 to
  84 um, where the second set of M5 straps begins beside the CAM's box.
  Attempts at the cause: runs r22, r24, r27, r28, r31, and the longer route
  of r32 (25,059 -> 162). DRC: 553 of the 572 markers beyond a stock block's
  are the power grid's M5-to-M8 stacks (M6 landing width, V7 enclosure).
- Clock tree: routed insertion 576 ps and skew 155 ps at SS against 350 and
  80. The tree stage, its hold repair, the timing at global route and the
  project's clock check estimated the parasitics while the clocks were
  still ideal, so the clock wires were left out (r32, section 4); the order
  is fixed after r32 and has not yet been run through a whole route.
- Setup at SS (-213.4 ps), hold (-41.0 ps at FF) and slew (5,005 pins at
  SS): nothing repairs the routed design. The ECO stage (``make eco``)
  repaired r32 to -46.4 ps setup and 382 slew pins on estimates, but its
  reroute took 12.6 minutes for a tenth of one pass and was stopped; it is
  not part of ``make signoff``. Timing repair at global route, off since r27
  (GRT-0232), is on again: on r33a's tree it took setup at global route
  from -154.3 to -24.5 ps and met hold, with 0 overflowed edges (trial
  r33d); not yet routed in detail.
- Changed after r32 and not yet run through a whole route: the tree stage,
  its hold repair and the timing at global route now estimate the clock
  with its wires (trial r33a: hold met at the tree stage, 4 overflowed edges
  at global route, every clock rule kept), and every M8 strap is 0.6 um wide
  so that the M5-to-M8 stacks' M6 landings keep within the deck's 0.64 um
  (trial r33c: placed drop 2.25% and 1.73%). Both are in the record of r32.
- Utilization: the fixed core is 50.6% used at placement against 52%, because
  the one-round synthesis took about 8,600 cells out after the outline was
  frozen. The project's floorplan check fails on it, and CI reports it as a
  listed miss (``tests/ci_misses.tsv``).
- No whole ``make signoff`` has passed, and release 1.0 is not made.

A clean-clone ``.ci/run`` of 40ee4c9 (run r32's figures and models, the
clock-wire fix and the 0.6 um M8 straps) with an empty HOME took 11 minutes
on the machine and ended with 14 steps passed, 0 failed, and the floorplan
check as its one listed miss (utilization 50.61% at placement). 929de55 gave
the same in 10 minutes.

The history of earlier runs and of what was closed when is in
[runs/history.rst](runs/history.rst).

# paxton-cxlha

paxton-cxlha is the CXL.cache host agent of one x16 root port. It tracks the
device's D2H requests in a 48-entry request tracker, keeps an inclusive snoop
filter of the device cache (1,024 sets x 4 ways on eight 256x64 SRAM macros),
answers host snoops that miss the filter and sends the rest to the device,
orders GO and data ahead of later snoops, passes 512-bit data each way, and
has an AHB-Lite register slave on its own 400 MHz clock. It is written in
SystemVerilog and implemented on ASAP7 at 900 MHz with the project's own
Yosys and OpenROAD stages under make.

**The design is not signed off.** The RTL on main carries repairs that have
not been laid out to the end: a snoop-cap deadlock, requests starved by
snoops of their line, the reset synchronizers' late assertion and the AHB
bridge's release, a fab_srsp code for RspVFwdV, filter updates sent with
their port event (all from d560803), fair filter bank arbitration, snoop
responses ahead of miss answers, a pick of their own for read grants, and
turns for steps that lose the tracker's read stage or `h2d_rsp` (from
6b52930), and a wait at the request queue's head for a read whose set has
a grant not yet written (from 7d7e811), and a reset from the `hrst_n` pin
for the AHB bridge's record of address phases taken in reset (from
9699a8b). The shift constraints time `scan_en`. No layout of that RTL
has been finished. Run r41 laid out main's RTL (the `rtl/` of 9699a8b)
with the flow of 79f60dc from an empty build folder up to the detailed
route, whose seventh repair pass (clip offset -7) stopped the router with
DRT-1231 after 354 violations by the router's count; as that flow asks, the
stage then stopped without writing its database. From 376b6f2 the repair
passes leave out every clip offset that is a multiple of the clip size,
where the router has stopped in r39, r40 and r41; that flow has not been
run. Run r40 (RTL of 7d7e811) ran to its end, but its routed database is
not the router's result (72,449 routing markers and 2,838 LVS shorts at
sign-off). The last usable layout, and the views in `views/`, are
therefore those of r36, the run of the RTL before the mends, and every
fault that those mends mend (the deadlock, the starved requests, the two
AHB reset faults and the ambiguous RspV among them) is still in its GDS,
netlist and views.
The layout figures below are r36's (`make signoff` with the flow of commit 1b5af36, record
row in commit dee664b), which ended SIGNOFF FAIL with 22 checks passed. Its
clock checks pass and hold is met in func at every corner, but its route
leaves 154 violations in one spot east of the snoop CAM, setup misses by
117.9 ps at SS, and slew by 3,473 pins. Every miss is listed in
`signoff/pending` and below.

![Routed layout, r34's route](doc/images/cxlha_routed.png)

The picture is r34's route, drawn from r35's final database (`make
final-picture`, reduced to 800 pixels), signal wires only; r36's route has
not been drawn. The filter's four facing macro pairs sit at the top and
bottom of the east half, and the snoop tracker's CAM is the dense block left
of centre.

## Targets and results

The table holds the requirements' targets against run r36 (flow of 1b5af36,
from an empty build folder, RTL before the repairs of d560803) unless a row
names another run. No row is yet a figure of the repaired RTL: r40's sign-off
figures are in its run record and not in the table, since its route is not
the router's result, and r41 stopped in the detailed route, before sign-off. The runs are described in [runs/](runs/index.rst).

| Target | Requirement | Result | Run |
|---|---|---|---|
| Setup and hold | met in func and shift at SS, TT and FF, extracted, 5% OCV | setup -117.9 ps at SS (457 endpoints; -165.1 ps before the ECO), met at TT and FF; hold met in func (21.0, 15.1, 4.8 ps); in shift -27.2, -28.4, -29.9 ps on `rst_n` into the reset synchronizer (1 to 2 endpoints) | r36 |
| Global route | no overflow, clock rules kept | 0 overflowed edges after repair (2 before), rule kept on all 1,650 trunk nets | r36 |
| Detailed route | no violation | 154 router violations after ten passes (r34: 25); sign-off counts 31 shorts | r36 |
| DRC, LVS | clean, no class beyond a stock block's | 4 markers beyond a stock block's (M4.S.2, M6.S.1, in the route's spot); 22 shorts | r36 |
| Slew, capacitance | within limits | 3,473, 1,431 and 1,280 pins over the slew limit at SS, TT, FF; 1 over capacitance | r36 |
| Clock tree | clk insertion at most 350 ps, skew at most 80 ps at SS and FF | routed 456.9 ps, 70.7 ps (SS), 311.7 ps, 60.3 ps (FF), from the timing-model sessions | r36 |
| Clock slew, port skew | 60 ps at TT; sign-off port skew 55.6 ps | clock slew 58.3 ps; port skew 44.3 ps at SS (pass) | r36 |
| Static IR drop | at most 3% each rail | 2.396% (VDD), 2.211% (VSS) | r36 |
| RTL comparison | final netlist equals the RTL | pass | r36 |
| Outline | 1.5:1, fixed at freeze (38,300 to 39,100 um2, aspect 1.49 to 1.51) | 240.894 x 160.596 um (38,687 um2, 1.50); 51.25% of the core used at placement, within 52 +- 1% (r38; r36: 50.6%) | r38, r36 |
| Size | planned about 50,000 placed cells; sign-off ceiling 100,000 | 73,937 synthesized; r34 placed 90,009 before the tree | r36, r34 |
| Power | reported | 76.85 mW on the workload at TT | r36 |
| Throughput | 98% of depth over 128 cycles | 375 lines per 1,000 cycles (100%) | r36 |
| Snoop miss | answered within 6 cycles | 5 cycles | r36 |
| Coverage | 90% of lines and branches | 100% and 100%, one written exclusion | r36 |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 90% (two equivalent survivors argued in the plan) | r36 |
| Trace comparison | rebanked RTL equals the 256x128 build at the ports | twelve runs identical at every port | r36 |
| Shape check | only 8 x fakeram_256x64 and 2 x fakeram7_64x28 | pass on the synthesized and the final netlist; fails on the 256x128 case | r36 |
| Scan | 16 chains, shift at 100 MHz | 16 chains, 15,271 stages, every chain shifts | r36 |
| Views | rebuilt equal to committed | r36's timing models are committed after the run | r36 |

## Closed and open

Closed: specification, interface, design review and integration notes; the
protocol model check; RTL, reference model and a self-checking bench with
full line and branch coverage; the filter rebanked onto 256x64 macros with
the trace comparison and the shape check; synthesis that keeps every RTL
register; the fixed outline and its utilization (51.25% in r38); scan with
the project's scan shift, four-state and SLVT checks; hand-off views;
global-route overflow; static IR drop; the sign-off clocks check (clock slew
and port skew, r36); hold in func mode; clock skew within 80 ps at SS and FF
(r36).

`test=reset_hclk` also makes accesses of sizes other than 2 at the first
three hclk edges with `hrst_n` high, which must end with ERROR (interface
document, sections 12 and 13.3). A one-line fault of the AHB bridge that
drops the ERROR phase of such an access taken in the bridge's synchronized
reset, made by hand in a copy of the RTL, fails that run with 8 failures,
and the RTL passes the twelve runs and `make
sim-starts` (design specification, section 17.3; bench of 5f8e661). `make
ci` of 5f8e661 from a clean clone with an empty HOME passed (15 passed, 0
listed misses, 0 failed; bench 16 of 16, mutants 29 of 30 and 18 of 20 with
the survivors 21, 100 and 109). The gate simulation of sign-off has not run
these accesses.

Open, each with its figure in `signoff/pending`:

- Detailed route: 154 violations after ten passes in r36 (25 in r34), 145
  of them at x 83 to 88 um, y 70 to 84 um, between the payload macros and
  the snoop CAM's box, where the CAM's nets rise beside the M5 strap stacks.
  The split clock gates, which met the clock checks, added 3,064 clock cells
  and 5,811 hold buffers there. They give the 4 DRC markers and 22 LVS shorts.
- Timing: setup -117.9 ps at SS after the ECO; the global route's estimate
  read -10.9 ps, so it is far from the extracted wires. Hold in shift misses
  by up to 29.9 ps on `rst_n`, a path the flow does not time.
- Clock insertion 456.9 ps at SS against 350 ps: the tree builder puts five
  delay buffers (135 ps) ahead of the register tree to balance the gated
  branches.
- Slew: 3,473 pins at SS need sizes or buffers, which the flavour-only ECO
  cannot give.
- Run time: `make signoff` from an empty build folder took about 4 h 10
  min in r40 (41 minutes to global route, 44 minutes of pass 0, 1 h 46 min
  of pass 1 and the repair passes, about 60 minutes after the route). On
  r41's machine the stages to global route took 72 minutes, pass 0's stage
  53 minutes and the second stage 2 h 28 min until its stop. The route runs
  as two saved stages: pass 0 (`5_2_1_full`), then pass 1 and the repair
  passes (`5_2_route`), so that a stopped `make signoff` resumes at the
  second while the machine and its build folder are kept. The second stage
  cannot be split further without an incremental pass, since the router
  keeps its violation markers only in memory, and a stop inside it loses
  all of its work.
- No routed database of the mended RTL exists. In r41 (RTL of 9699a8b,
  flow of 79f60dc) pass 1 left 1,528 violations and the repair passes at
  clip offsets -1 to -6 took the router's count to 354; the seventh, at
  -7, stopped the router with DRT-1231 on the D pin of
  `u_tracker.prior[1]_reg`, and the stage stopped without writing its
  database (run r41, section 4). In r39 and r40 (RTL of 7d7e811) the first
  repair pass, at offset 0, stopped on the D pin of
  `u_snoop.response_op[55]_reg`; r40's stage went on after the stop, and
  the database that it wrote held pass 0's wires (OpenROAD's checker,
  `drt::check_drc`, found the same 2,294 markers at the same places in a 20
  um square of pass 0's database and of the routed one; sign-off counted
  72,449 routing markers and 2,838 LVS shorts). At a clip size of 7, an
  offset of -7 has offset 0's clip boundaries. From 376b6f2 the repair
  passes are those at -1 to -6 and the settings file fails on an offset
  that is a multiple of the clip size; a stopped pass still stops the
  stage, and first writes what the router gives after the stop as
  `5_2_route_stopped.odb` for diagnosis only. That flow has not been run.
  In r41 the trace comparison of main's RTL against its 256x128 build
  (twelve runs identical at every port) and its selftest passed, and the
  shape check passed on the synthesized netlist; the final netlist's shape
  check and sign-off need the layout. `make ci` of a7cbbcb from a clean
  clone with an empty HOME passed (15 passed, 0 listed misses, 0 failed;
  mutants with the survivors 21, 100 and 109).
- The gate simulation failed on the RTL of 7d7e811 (r40: 0 of 24 items). From
  seeds 1 and 3 of the synthesized netlist and seed 3 of the final one,
  every bench run fails at cycle 3 with `AHB bridge not idle at edge 1 of
  hrst_n`: the AHB bridge's record of address phases taken in reset
  (`reset_take`, from 6dd3762, the mend of the bridge's reset) has no
  reset, so from a random power-up state the bridge can hold a data phase
  (HREADYOUT low) or answer ERROR in the second hclk cycle of reset. The
  RTL bench starts every flop at 0 and did not see it. r36's RTL, before
  that record, passed. On main the `hrst_n` pin clears the record (two
  DFFASRHQNx1, not scan flops), as it clears the reset synchronizer.
  `make sim-starts` runs `test=reset_hclk`, `reset_clk` and `regs` from
  Verilator's random power-up values for seeds 1 to 8: on the RTL of
  7d7e811 12 of its 24 runs fail with that check (seeds 3, 5, 6 and 7), on
  main all pass. `signoff run --only design,bench,coverage,mutants,gatesim`
  on main's RTL (no layout, so the crossing check and the final netlist's
  gate simulation could not run): design 14 of 14, bench 16 of 16,
  coverage 4 of 4, the synthesized netlist's gate simulation 12 of 12
  items; mutants 29 of 30 and 18 of 20 in control, the
  same survivors. The mend has not been laid out, and its reset
  crossing entry in `signoff/cxlha.toml` has not been checked on a layout.
- Review finding 17 stays open: a faulty device's bogus RspIFwdM data leaves
  the fabric waiting; `test=snoop_hit` now checks the frozen behaviour.
- Late read grants are mended in the RTL of 7d7e811, which has not been
  laid out to the end. A caching read of a filter set waits at the head of
  the request queue while a read of that set has sent GO and data and the
  filter has not yet taken its grant (interface document, sections 5.3 and
  10). `test=victim_full` holds one trial each of twelve grants of one bank,
  twenty grants with a host snoop lookup of the bank every cycle, and six
  grants with snoop lookups, each check read sampled two cycles after the
  later of GO and data; on the RTL before the wait they take 3, 9 and 2
  victims. `make sim TEST=grant_train` runs all four banks, both data lags
  and two seeds of the same cases (0 of 536 check reads take a victim; 160
  of 536 before the wait). Grants of one bank still drain at one every
  three to five cycles, and while a read waits for one every request behind
  it waits too.
- In r40's sign-off run (RTL of 7d7e811) the function checks pass except
  the gate simulation: design 14 of 14, bench 16 of 16 (the twelve runs in
  19.6 s), coverage 4 of 4, and mutants 29 of 30 and 18 of 20 in control.
  The survivors are mutant 21 (a parked filter grant dropped after one
  retry, listed below) and the equivalent pair argued in the plan. Both
  protocol models passed when last run (`make model`; not run in r40). In r40 the
  trace comparison (twelve runs identical at every port) and its selftest
  pass, the shape check passes on the synthesized and the final netlists,
  and the scan shift (16 chains, 15,485 stages), four-state and SLVT
  (7.57%) checks pass on the final database; that database's route is not
  the router's result (above), so they say nothing of the routed wires.
- `scan_en` is unchecked against its budget of 30% of the period on the
  delivered layout (r36): r36's constraints held it constant by case
  analysis in func and in shift, so it was timed in no mode, while r36's
  sign-off reports slews of up to 2.2 ns at scan-enable pins. On r40's
  layout, whose route held pass 0's wires, shift timed it: setup met by
  6.150 ns at SS, hold missed by 146.0, 130.4 and 124.6 ps at SS, TT and FF
  (from `scan_en` to the SE pins of 6,793, 7,053 and 8,973 endpoints).
  r41 stopped before sign-off, so the slack has not been read on a layout
  of main's RTL. Read on r41's global route with its parasitic estimate
  (run r41, section 7; not a sign-off figure): setup met by 6,173.7 ps
  at SS, hold missed by 157.3 ps at SS and 132.5 ps at FF. The worst paths
  start at `scan_en`'s input delay on `hclk` (clock at about 51 ps at FF)
  and end at SE pins of `clk` flops (clock at about 298 ps), a path that
  shift times and that the flow's mode holds false, so the flow's hold
  repair does not see it.
- Weaknesses, not mended:
  - Mutant 21 (a parked filter grant dropped after one retry and picked
    again) survives, and no bound of the interface document distinguishes
    it. It makes grants and eviction responses faster (mean eviction
    `h2d_rsp` latency 50.8 against 64.6 cycles in `test=mixed`), a sign that
    the one holding register that stops every other grant costs latency.
  - In `grant_train`'s twenty-grant case, 144 of 536 check reads reach
    `d2h_req` 10 to 80 cycles after the bound, because a read that waits at
    the queue head holds the `d2h_req` credits. Those reads test "two cycles
    or more" but not the bound itself.
  - A probe of 270 trials with snoop hits of the same bank sent a held snoop
    17 and 19 cycles after its read's GO and data in 2 trials, while earlier
    snoop hits of the bank were outstanding. Section 10 bounds that at 16
    cycles only without contention, so this is no miss of a stated bound,
    but the bound does not say how the outstanding hits extend it.
  - `filter_update` reproduces a late snoop update only through its snoop
    storm, not on a fixed schedule.
  - A write-back's address read loses the tracker's read stage to any
    completion, grant or turn in the same cycle (14 to 15 cycles after the
    GO under a completion stream).
  - After 800 back-to-back reads the grants back up, and three entries still
    wait for theirs about 75 cycles after the last port transfer.
  - `completion_stream` in `test=ordering` holds a served GO to 24 cycles
    from its request while a GO leaves from a completion every cycle (11 to
    15 cycles measured, 6 alone), and `response_credit` in `test=snoop_hit`
    holds a hit's `fab_srsp` to 32 cycles from its device response while
    misses take the returned credits (5 to 19 cycles). Both bounds are
    measured latencies rather than figures of the interface document. The
    second test catches its fault only where a returned credit and a miss's
    filter result meet in one cycle (4 of 18 trials with the turn removed).

## Building and testing

The tools are the machine's: OpenROAD, Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout, Python 3, Debian's `rumur` for `make model`, and the
sign-off command `signoff`, which this project needs and does not contain.
`build/` is where every result goes; it may be a link to a larger disk.

The test command is

    make ci

which runs the sign-off function checks beside the flow through placement,
the early sign-off check of the placed database, the SDC, shape, floorplan
and bump feed-point checks and their selftests, and ends with a line `N
passed, N listed misses, N failed`. A step listed in `tests/ci_misses.tsv`
counts as a listed miss only while it fails with exactly its listed item.
No step is listed at present, and the report's selftest keeps a listed case
of its own (`tests/cases/ci_misses_case.tsv`).

`make signoff` builds every stage to GDS and the views from a clean
checkout, including the routed ECO, runs the project's scan shift,
four-state and SLVT checks, the bump feed-point check and the two required
results (trace comparison and shape check), and then `signoff run
signoff/cxlha.toml --record`. From an empty build folder it took about 4
hours 10 minutes in r40 on the present machine (41 minutes to global route,
2 hours 30 minutes of detailed route on 14 threads, up to 47.8 GB in use of
the machine's 48, with 16 GB of swap added by hand, and about an hour of ECO, final stages,
views, checks and sign-off), and 6 hours 31 minutes in r36 on an older
machine. The detailed route runs as two saved stages (`5_2_1_full` with
pass 0, `5_2_route` with pass 1 and the repair passes), each of which a
stopped run resumes at. `make -j3 signoff` runs the stages after the route
side by side; the checks and the required results then run after the final
database in a make of their own.
No other large job can run beside the detailed route.
`make help` lists every target, among them `make sim`, `make model`,
`make synth`, `make place`, `make cts`, `make global-route`,
`make detailed-route`, `make eco`, `make final`, `make gds`, `make views`,
`make clock-check`, `make checks` and `make overflow-map`.

## Release

No release has been made. Release 1.0 will be the commit whose `make
signoff` from a clean checkout gives the figures in this README and signs
off. r36 is such a run of 1b5af36's flow, but it ended SIGNOFF FAIL with the
items above open, so no release is made.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the SRAM macros |
| `model/` | reference model used by the bench |
| `tb/` | top-level testbench |
| `formal/` | Murphi protocol models |
| `flow/` | technology set-up, synthesis, constraints, place-and-route stages |
| `scripts/` | Python on OpenDB and the project's own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `views/` | committed abstract and timing models (built by `make views`, copied by `make views-update`) |
| `tests/` | unit benches, trace-comparison rows, bad inputs for the checks |
| `doc/` | specification, interface, review, model check, integration |
| `runs/` | run table, run records and history |

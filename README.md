# paxton-cxlha

paxton-cxlha is the CXL.cache host agent of one x16 root port. It tracks the
device's D2H requests in a 48-entry request tracker, keeps an inclusive snoop
filter of the device cache (1,024 sets x 4 ways on eight 256x64 SRAM macros),
answers host snoops that miss the filter and sends the rest to the device,
orders GO and data ahead of later snoops, passes 512-bit data each way, and
has an AHB-Lite register slave on its own 400 MHz clock. It is written in
SystemVerilog and implemented on ASAP7 at 900 MHz with the project's own
Yosys and OpenROAD stages under make.

**The design is not signed off, and main's RTL has no usable layout.**
The RTL on main (`rtl/` of 9699a8b) mends a snoop-cap deadlock, requests
starved by snoops of their line, the reset synchronizers' late assertion
and the AHB bridge's release, an ambiguous fab_srsp code for RspVFwdV,
filter updates sent apart from their port event, unfair filter bank
arbitration, snoop responses behind miss answers, late read grants (by a
wait at the request queue's head), and the AHB bridge's record of address
phases taken in reset, which the `hrst_n` pin clears. Run r42 laid
that RTL out to the end and ran `signoff run` on it: SIGNOFF FAIL, and its
routed database is not the router's result. The router counted 354
violations after its last repair pass, while sign-off counts 74,057
routing markers and 2,919 LVS shorts on the database that the detailed
route's second stage wrote (run r42, section 5); the cause is not found.
Its crossings check fails on the last of the mends (below).
The last usable layout, and the views in `views/`, are therefore r36's
(`make signoff` with the flow of 1b5af36, RTL before the mends), and
every fault that the mends mend, the deadlock, the starved requests, the
two AHB reset faults and the ambiguous RspV among them, is still in its
GDS, netlist and views.

![Routed layout, r42](doc/images/cxlha_routed.png)

The picture is r42's final database (`make final-picture`, reduced to 800
pixels), signal wires only; its wires are those that the route's second
stage wrote, not the router's result. The filter's four facing macro pairs
sit at the top and bottom of the east half, and the snoop tracker's CAM is
the dense block left of centre.

## Targets and results

The table holds the requirements' targets against r36, the delivered
layout (flow of 1b5af36, RTL before the mends of d560803 and later), and
against r42, main's RTL (checkout 430baeb, flow of 376b6f2; synthesis to
pass 0 of the route are r41's, with the flow of 79f60dc, which differs
from 376b6f2 only in the route's second stage), whose routed
database is not the router's result, so that its layout figures describe
that database only. The runs are described in [runs/](runs/index.rst).

| Target | Requirement | r36 (delivered) | r42 (main's RTL) |
|---|---|---|---|
| Setup and hold | met in func and shift at SS, TT and FF, extracted, 5% OCV | setup -117.9 ps at SS (457 endpoints), met at TT and FF; hold met in func (21.0, 15.1, 4.8 ps); in shift -27.2 to -29.9 ps on `rst_n` into the reset synchronizer; `scan_en` held constant | setup -94.7 ps at SS (155 endpoints), met at TT and FF; hold met in func (25.8, 13.6, 0.4 ps); in shift `scan_en` misses hold by 145.2, 133.6, 133.1 ps and meets setup with 6.198 ns to spare at SS |
| Global route | no overflow, clock rules kept | 0 overflowed edges after repair, rule kept on all 1,650 trunk nets | 0 after repair (9 before), rule kept on all 1,419 trunk nets |
| Detailed route | no violation | 154 router violations | 354 router violations; sign-off counts 74,057 routing markers on the written database |
| DRC, LVS | clean, no class beyond a stock block's | 4 markers beyond a stock block's; 22 shorts | 23 of 26 rules beyond a stock block's; 2,919 shorts, 0 opens |
| Slew, capacitance | within limits | 3,473, 1,431, 1,280 pins over slew at SS, TT, FF; 1 over capacitance | 2,126, 243, 127 pins over slew; 3 over capacitance |
| Clock tree | clk insertion at most 350 ps, skew at most 80 ps at SS and FF | 456.9 ps, 70.7 ps (SS); 311.7 ps, 60.3 ps (FF), from the timing-model sessions | 488.1 ps, 107.7 ps (SS); 336.8 ps, 92.4 ps (FF), project's clock check |
| Clock slew, port skew | 60 ps at TT; sign-off port skew 55.6 ps | 58.3 ps; 44.3 ps at SS | 75.4 ps (14 pins over); 43.4 ps at SS |
| Crossings | every crossing has its scheme's structure | no miss recorded (no `reset_take` record in that RTL) | fails: `hrst_n` clears `u_bridge.reset_take`, whose first flop feeds the bridge's phase logic |
| Static IR drop | at most 3% each rail | 2.396% (VDD), 2.211% (VSS) | 2.382%, 2.196% |
| RTL comparison | final netlist equals the RTL | pass | pass (15,544 registers) |
| Gate simulation | the bench's runs on the synthesized and final netlists from random starts | pass | pass (12 runs, 4 starts, each netlist) |
| Outline | 1.5:1, fixed at freeze (38,300 to 39,100 um2, aspect 1.49 to 1.51) | 240.894 x 160.596 um (38,687 um2, 1.50); 50.6% of the core used at placement | same outline; 51% at placement |
| Size | planned about 50,000 placed cells; sign-off ceiling 100,000 | 73,937 synthesized | 76,237 synthesized; 69,798 counted by sign-off |
| Power | reported | 76.85 mW on the workload at TT | 75.80 mW |
| Throughput | 98% of depth over 128 cycles | 375 lines per 1,000 cycles (100%) | 375 (100%) |
| Snoop miss | answered within 6 cycles | 5 cycles | 5 cycles |
| Coverage | 90% of lines and branches | 100% and 100%, one written exclusion | 100% and 100% (1,424 lines, 628 branches) |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 90% | 96.7%, 90% (survivors 21, 100, 109) |
| Trace comparison | rebanked RTL equals the 256x128 build at the ports | twelve runs identical at every port | twelve runs identical; selftest tells the OR-write build apart |
| Shape check | only 8 x fakeram_256x64 and 2 x fakeram7_64x28 | pass on the synthesized and the final netlist | pass on both; fails on the 256x128 case |
| Scan | 16 chains, shift at 100 MHz | 16 chains, 15,271 stages, every chain shifts | 16 chains, 15,483 stages, every chain shifts |
| Views | rebuilt equal to committed | r36's timing models are committed | not committed (route not the router's result) |

## Closed and open

Closed: specification, interface, design review and integration notes; the
protocol model check; RTL, reference model and a self-checking bench with
full line and branch coverage; the filter rebanked onto 256x64 macros with
the trace comparison and the shape check; synthesis that keeps every RTL
register; the fixed outline and its utilization; scan with the project's
scan shift, four-state and SLVT checks; hand-off views; global-route
overflow; static IR drop; hold in func mode; the gate simulation of main's
RTL from random starts (r42, synthesized and final netlists).

`test=reset_hclk` makes a byte write and a doubleword read of CTRL with the
address phase at each of the first three hclk edges with `hrst_n` high,
which must end with ERROR and leave CTRL unchanged (interface document,
sections 12 and 13.3; design specification, section 17.3). A one-line fault
of the AHB bridge that drops the ERROR phase of such an access, made by
hand in a copy of the RTL, fails that run with 8 failures; main's RTL
passes it, and so do its synthesized and final netlists in r42's gate
simulation.

Open, each with its figure in `signoff/pending`:

- Detailed route: the route's second stage (pass 1 and the repair passes,
  stepped in a session of their own on pass 0's saved wires) writes a
  database that does not hold the router's result. In r42 the router
  counted 354 violations, sign-off 74,057 routing markers, and OpenROAD's
  checker 530 markers in a 20 um square where the router's report lists
  10 (pass 0's database: 684 there). A round trip through the stepped
  router without a pass keeps pass 0's wires; after pass 1 alone the
  written database already differs from the router's count (585 markers
  in that square against 27 listed). On OpenROAD-flow-scripts' gcd example
  the same sequence writes a database that the checker counts 2 markers on
  against the router's 0. r40's database (RTL of 7d7e811)
  had the same size of fault. The DRC markers and LVS shorts of r42 come
  from it. The delivered route (r36), which ran in one session of the
  router, leaves 154 violations, 145 of them at x 83 to 88 um, y 70 to 84
  um, between the payload macros and the snoop CAM's box, with 4 DRC
  markers and 22 LVS shorts there.
- Crossings (r42): `hrst_n` reaches the clear pins of the AHB bridge's
  record of address phases taken in reset (`u_bridge.reset_take`), and its
  first flop feeds the bridge's phase and error registers as well as its
  second. The reset scheme takes a raw reset into synchronizer chains
  only, and the hazard is real: the interface document lets a master start
  an address phase at the first hclk edge with the pin high, the edge at
  which the pin's release of that flop is not timed. The record needs
  another structure that keeps the mend of 9699a8b and its test; that is
  an RTL change, not made.
- Timing (r42, on the database above): setup -94.7 ps at SS after the
  flavour-swap ECO (-224.7 ps before it; -33.6 ps at global route). In
  shift, `scan_en` meets setup against its budget of 30% of the period
  with 6.198 ns to spare at SS and misses hold by 145.2, 133.6 and 133.1
  ps at SS, TT and FF, on 6,975 to 7,579 SE pins: its input delay on
  `hclk` (clock at about 80 ps at SS) reaches SE pins of `clk` flops,
  whose clock arrives about 300 ps later. The flow's constraints hold
  paths between the clocks through the test inputs false, so its hold
  repair does not see these. r36: setup -117.9 ps at SS; hold in shift
  -29.9 ps on `rst_n`; `scan_en` constant.
- Clock insertion and skew: 488.1 ps and 107.7 ps at SS in r42 (350 and
  80 allowed); r36 456.9 ps and 70.7 ps. Clock slew 75.4 ps at TT in r42.
- Slew: 2,126 pins at SS in r42 (3,473 in r36) need sizes or buffers,
  which the flavour-only ECO cannot give.
- Run time on r41's machine: 72 minutes to global route, 53 minutes of
  pass 0, 2 h 16 min of the second stage (r42), and 74 minutes of ECO,
  final stages, views, checks and sign-off (r42).
- Review finding 17 stays open: a faulty device's bogus RspIFwdM data leaves
  the fabric waiting; `test=snoop_hit` checks the frozen behaviour.
- A caching read of a filter set waits at the head of the request queue
  while a read of that set has sent GO and data and the filter has not yet
  taken its grant (interface document, sections 5.3 and 10).
  `test=victim_full` holds one trial each of twelve grants of one bank,
  twenty grants with a host snoop lookup of the bank every cycle, and six
  grants with snoop lookups, each check read sampled two cycles after the
  later of GO and data; on the RTL before the wait they take 3, 9 and 2
  victims. `make sim TEST=grant_train` runs all four banks, both data lags
  and two seeds of the same cases (0 of 536 check reads take a victim; 160
  of 536 before the wait). Grants of one bank drain at one every three to
  five cycles, and while a read waits for one every request behind it
  waits too.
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
hours 10 minutes in r40 (41 minutes to global route, 2 hours 30 minutes of
detailed route on 14 threads, about an hour after the route) and about 5
hours 50 minutes in r41 and r42 on the present, slower machine (72
minutes to global route, 53 minutes of pass 0, 2 hours 16 minutes of the
route's second stage, 74 minutes after the route). The router holds up to
47.3 GB of the machine's 48, with 16 GB of swap added by hand. The
detailed route runs as two saved stages (`5_2_1_full` with pass 0,
`5_2_route` with pass 1 and the repair passes), each of which a stopped
run resumes at; the second one's database is not the router's result (see
above). `make -j3 signoff` runs the stages after the route side by side;
the checks and the required results then run after the final database in
a make of their own.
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

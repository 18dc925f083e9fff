# paxton-cxlha

paxton-cxlha is the CXL.cache host agent of one x16 root port. It tracks the
device's D2H requests in a 48-entry request tracker, keeps an inclusive snoop
filter of the device cache (1,024 sets x 4 ways on eight 256x64 SRAM macros),
answers host snoops that miss the filter and sends the rest to the device,
orders GO and data ahead of later snoops, passes 512-bit data each way, and
has an AHB-Lite register slave on its own 400 MHz clock. It is written in
SystemVerilog and implemented on ASAP7 at 900 MHz with the project's own
Yosys and OpenROAD stages under make.

**The design is not signed off.** Its detailed route now converges but
does not close: after ten passes the router leaves 162 violations (run r32;
25,059 after the two passes of r31), nearly all in one spot beside the snoop
tracker CAM's placement region. Setup at SS, hold, slew and the clock tree
miss their targets, because nothing repairs the routed design yet and the
tree stage judged the clock without its wires (found in r32, fixed after
it). The last sign-off run, r32 (`make signoff` at commit 2c9aadb, from
r31's build up to the global route), ended SIGNOFF FAIL with 22 checks
passed. Every miss is listed in `signoff/pending`.

![Routed layout, run r32](doc/images/cxlha_routed.png)

The picture is the routed design of run r32 (`make final-picture`, reduced
to 800 pixels), signal wires only. The filter's four facing macro pairs sit
at the top and bottom of the east half, and the snoop tracker's CAM is the
dense block left of centre.

## Targets and results

The table holds the targets of the requirements against run r32, and the
best earlier figure where another run did better (r30 is `make signoff` from
an empty build folder at cb2f2fc, the grid before r31's M5 change; r31 is
`make signoff` from an empty build folder at ad0860f, whose placement, tree
and global route r32 kept). The runs are described in
[runs/](runs/index.rst).

| Target | Requirement | r32, 2c9aadb | Best earlier, run |
|---|---|---|---|
| Setup and hold | met in func and shift at SS, TT and FF, extracted, 5% OCV | setup -213.4 ps at SS (2,115 endpoints), met at TT and FF; hold -10.9 ps at SS (4 endpoints), -24.0 ps at TT (43), -41.0 ps at FF (207) | setup -200.9 ps (r31); hold met at SS, -6.7 ps at TT, -23.3 ps at FF (r30) |
| Setup before routing | met | at global route -128.7 ps (r31's global route, clock wires left out of the estimate) | after the tree -37.1 ps (r26, clock wires left out) |
| Global route | no overflow, clock rules kept | 11 overflowed edges, total 15; the router dropped the rule of 1 clock net (GRT-0273) (r31's, kept in r32) | 4 edges, total 12 (trial r30d) |
| Detailed route | no violation | 162 after the router's tenth pass (22,538 after the third, 690 after the fifth); 20 of 24 routing items fail with 153 markers, 49 shorts | |
| DRC, LVS | clean | 6 of 9 DRC items fail (572 markers beyond a stock block's, 553 of them the power grid's M5-to-M8 stacks); 27 shorts | |
| Slew, capacitance | within limits | 5,005, 444 and 170 pins over the slew limit at SS, TT, FF; 2 over capacitance | 4,712, 369, 132 (r31) |
| Clock tree | clk insertion at most 350 ps, skew at most 80 ps at SS and FF | routed 576.2 ps, 154.6 ps (SS), 392.7 ps, 126.9 ps (FF); tree stage with the clock wires estimated 548.0 ps, 115.1 ps (SS), 366.9 ps, 92.6 ps (FF) | routed 565.2 ps, 139.4 ps (SS) in r28; the tree-stage figures of r26 to r28 (341.7 ps, 35.3 ps) left the clock wires out |
| Clock slew, port skew | 60 ps at TT; sign-off port skew 55.6 ps | 191.2 ps (601 of 15,281 pins); port skew 77.3 ps at SS, 63.3 ps at TT, 55.6 ps at FF (1 register over) | clock slew 180.8 ps (r31); port skew 68.9, 58.7 ps, within at FF (r30) |
| Static IR drop | at most 3% each rail | 2.442% worst rail (17.1 mV) at 71.3 mW, pass | |
| RTL comparison | final netlist equals the RTL | pass (proof and random cycles) | |
| Outline | 1.5:1 at 52% utilization, fixed at freeze (38,300 to 39,100 um2, aspect 1.49 to 1.51) | 240.894 x 160.596 um (38,687 um2, 1.50); 50.60% of the core used at placement (CI of 6a618a9; the floorplan check is not part of make signoff), outside 52 +- 1% | |
| Size | planned about 50,000 placed cells; sign-off ceiling 100,000 | 73,937 synthesized, 90,449 placed after the tree and repair | |
| SLVT share | at most 28% | 0.88% | |
| Throughput | 98% of depth over 128 cycles | 375 lines per 1,000 cycles (100%) | |
| Snoop miss | answered within 6 cycles | 5 cycles | |
| Coverage | 90% of lines and branches | 100% and 100%, one written exclusion | |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 90% (two equivalent survivors argued in the plan) | |
| Trace comparison | rebanked RTL equals the 256x128 build at the ports | twelve runs identical at every port | |
| Shape check | only 8 x fakeram_256x64 and 2 x fakeram7_64x28 | pass on the synthesized and the final netlist; fails on the 256x128 case | |
| Scan | 16 chains, shift at 100 MHz | 16 chains, 15,271 stages, every chain shifts | |
| Control outputs after reset | never unknown | none on RTL, synthesized and final netlists | |
| Views | rebuilt equal to committed | the run compared r31's views and failed; r32's are committed after the run | r31's passed on r31's build |

## Closed and open

Closed: specification, interface, design review and integration notes;
protocol model check; RTL, reference model and self-checking bench with full
line and branch coverage and every mutant caught but two argued equivalent;
the filter rebanked onto 256x64 macros with the trace comparison and the shape
check; synthesis that keeps every RTL register, so that the RTL comparison
passes; a search address register for each CAM; the fixed outline; scan (16
chains) with the project's scan shift, four-state and SLVT checks; hand-off
views built by `make views`; the global route's overflow, taken from 3,056 to
19 by holding the snoop tracker's CAM in one placement region (plan, section
9.1.1; runs r27 and r28); setup at TT and FF on the routed design; static
IR drop, within 3% on both rails since the wider M9 grid (runs r29 to r32).
The tree stage's insertion and skew, listed here as closed up to r31, are
open again: those figures left the clock wires out (run r32, section 4).

Open, each with its figure in `signoff/pending`:

- Detailed route (review finding 11). `make signoff` now runs ten passes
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
  SS): nothing repairs the routed design. The ECO stage (`make eco`)
  repaired r32 to -46.4 ps setup and 382 slew pins on estimates, but its
  reroute took 12.6 minutes for a tenth of one pass and was stopped; it is
  not part of `make signoff`. Timing repair at global route, off since r27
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
  listed miss (`tests/ci_misses.tsv`).
- No whole `make signoff` has passed, and release 1.0 is not made.

A clean-clone `.ci/run` of 40ee4c9 (run r32's figures and models, the
clock-wire fix and the 0.6 um M8 straps) with an empty HOME took 11 minutes
on the machine and ended with 14 steps passed, 0 failed, and the floorplan
check as its one listed miss (utilization 50.61% at placement). 929de55 gave
the same in 10 minutes.

The history of earlier runs and of what was closed when is in
[runs/history.rst](runs/history.rst).

## Building and testing

The tools are the machine's: OpenROAD, Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout, Python 3, Debian's `rumur` for `make model`, and the
sign-off command `signoff`, which this project needs and does not contain.
`build/` is where every result goes; it may be a link to a larger disk.

The test command is

    make ci

which runs the sign-off function checks (`signoff run signoff/cxlha.toml
--only lock,design,bench,mutants,coverage`) beside the flow through
placement, the `signoff run --early` check of the placed database, the SDC,
shape, floorplan and bump feed-point checks and their selftests, and ends
with a line `N passed, N listed misses, N failed`. A step listed in
`tests/ci_misses.tsv` counts as a listed miss only while it fails with
exactly its listed item; passing, or failing on anything else, fails CI
(`make ci-report-selftest` shows both).

`make signoff` builds every stage to GDS and the views from a clean checkout,
runs the project's scan shift, four-state and SLVT checks, the bump
feed-point check and the two required results (trace comparison and shape
check), and then the whole `signoff run signoff/cxlha.toml --record`. The
clock check (`make clock-check`) and the floorplan check are run on their
own. In r30 it took 2 hours 48 minutes from an empty build folder: about 22
minutes of floorplan, placement, clock tree and global route on 8 threads,
72 minutes of detailed route (two passes) on 12, 13 minutes of final stages
and views, and 29 minutes of the sign-off run, the rest synthesis, checks and
the trace comparison. Since r32 the detailed route runs ten passes and takes
2 hours 47 minutes, so a whole run from an empty build folder takes about
4 hours 30 minutes (estimated from r30's other stages and r32's route; not
yet run in one go). The detailed route takes up to 45 GB, so no other large
job can run beside it on this machine. It is not part of CI.
`make help` lists every target, among them `make sim`, `make model`,
`make synth`, `make place`, `make cts`, `make global-route`,
`make detailed-route`, `make final`, `make gds`, `make views`,
`make clock-check`, `make checks`, `make crossing-table`,
`make overflow-map`, `make power-sources` and `make eco`.

## Release

No release has been made. The route is still being worked on, so the best
routed database is not yet settled. Release 1.0 will be the commit
whose `make signoff` from a clean checkout gives the figures in this README,
signed off if that run passes and otherwise with its open items listed here.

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

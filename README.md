# paxton-cxlha

paxton-cxlha is the CXL.cache host agent of one x16 root port. It tracks the
device's D2H requests in a 48-entry request tracker, keeps an inclusive snoop
filter of the device cache (1,024 sets x 4 ways on eight 256x64 SRAM macros),
answers host snoops that miss the filter and sends the rest to the device,
orders GO and data ahead of later snoops, passes 512-bit data each way, and
has an AHB-Lite register slave on its own 400 MHz clock. It is written in
SystemVerilog and implemented on ASAP7 at 900 MHz with the project's own
Yosys and OpenROAD stages under make.

**The design is not signed off.** Its detailed route does not close: after
two passes the router leaves 32,883 violations (run r28; 87,251 after its
first pass, 97,955 after r27's only pass), most of them on M2 to M4 in and
beside the snoop tracker CAM's placement region in the west half. The last
sign-off run (r28, `make signoff` at commit 01d53b3) ended SIGNOFF FAIL with
21 checks passed; every miss is listed in `signoff/pending`.

![Routed layout, run r28](doc/images/cxlha_routed.png)

The picture is the routed design of run r28 (commit 01d53b3): the filter's
four facing macro pairs at the top and bottom of the east half, the snoop
tracker's CAM in the dense block left of centre, signal wires only.

## Targets and results

The table holds the targets of the requirements against run r28, the `make
signoff` of commit 01d53b3 (every stage from the floorplan on rebuilt, RTL of
0e36b78), and the best earlier figure where another run did better. The runs are described in [runs/](runs/index.rst).

| Target | Requirement | r28, 01d53b3 | Best earlier, run |
|---|---|---|---|
| Setup and hold | met in func and shift at SS, TT and FF, extracted, 5% OCV | setup -257.4 ps at SS (2,237 endpoints), met at TT and FF; hold met at SS, -6.9 ps at TT (5 endpoints), -23.5 ps at FF (123) | |
| Setup before routing | met | placed -2.1 ps; at global route -129.9 ps | after the tree -37.1 ps (r26) |
| Global route | no overflow, clock rules kept | 7 overflowed edges, total 19; the router dropped 3 clock rules | 3 edges, total 10 (trial r28c, no padding) |
| Detailed route | no violation | 32,883 after the router's second pass (87,251 after the first); 37 of 41 routing items fail, 6,660 short markers | |
| DRC, LVS | clean | 23 of 26 DRC items fail (3,578 markers beyond a stock block's); 1,298 shorts | |
| Slew, capacitance | within limits | 5,812, 705 and 291 pins over the slew limit at SS, TT, FF; 1 to 2 over capacitance | |
| Clock tree | clk insertion at most 350 ps, skew at most 80 ps at SS and FF | tree stage 341.7 ps, 35.3 ps (SS), 199.7 ps, 21.4 ps (FF), within; routed 565.2 ps, 139.4 ps (SS), 380.2 ps, 108.8 ps (FF) | tree stage 308.4 ps (SS, r26) |
| Clock slew, port skew | 60 ps at TT; sign-off port skew 55.6 ps | 219.5 ps (604 of 15,281 pins); port skew 69.3 ps at SS, 59.0 ps at TT, 53.3 ps at FF (within) | clock slew 206.4 ps (r27) |
| Static IR drop | at most 3% each rail | 3.031% on VDD, 3.154% on VSS (22.1 mV) at 71.4 mW, at the filter macros | 2.969%, 2.986% (r26) |
| RTL comparison | final netlist equals the RTL | pass (proof and random cycles) | |
| Outline | 1.5:1 at 52% utilization, fixed at freeze (38,300 to 39,100 um2, aspect 1.49 to 1.51) | 240.894 x 160.596 um (38,687 um2, 1.50); 50.60% of the core used at placement (CI of 6a618a9; the floorplan check is not part of make signoff), outside 52 +- 1% | |
| Size | at most 100,000 placed cells | 73,937 synthesized, 90,720 placed after the tree | |
| SLVT share | at most 28% | 0.88% | |
| Throughput | 98% of depth over 128 cycles | 375 lines per 1,000 cycles (100%) | |
| Snoop miss | answered within 6 cycles | 5 cycles | |
| Coverage | 90% of lines and branches | 100% and 100%, one written exclusion | |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 90% (two equivalent survivors argued in the plan) | |
| Trace comparison | rebanked RTL equals the 256x128 build at the ports | twelve runs identical at every port | |
| Shape check | only 8 x fakeram_256x64 and 2 x fakeram7_64x28 | pass on the synthesized and the final netlist; fails on the 256x128 case | |
| Scan | 16 chains, shift at 100 MHz | 16 chains, 15,271 stages, every chain shifts | |
| Control outputs after reset | never unknown | none on RTL, synthesized and final netlists | |
| Views | rebuilt equal to committed | the recorded run compared r27's models and failed; with r28's committed, `signoff run --only rebuilt` passed on r28's build | |

## Closed and open

Closed: specification, interface, design review and integration notes;
protocol model check; RTL, reference model and self-checking bench with full
line and branch coverage and every mutant caught but two argued equivalent;
the filter rebanked onto 256x64 macros with the trace comparison and the shape
check; synthesis that keeps every RTL register, so that the RTL comparison
passes; a search address register for each CAM; the fixed outline; scan (16
chains) with the project's scan shift, four-state and SLVT checks; hand-off
views built by `make views`; one routing reserve per layer over the whole
core, without region adjustments; the global route's overflow, taken from
3,056 to 19 by holding the snoop tracker's CAM in one placement region
(plan, section 9.1.1; runs r27 and r28); the clock tree stage's insertion and
skew (341.7 ps and 35.3 ps at SS, run r28); setup at TT and FF, hold at SS,
and port skew at FF on the routed design (r28).

Open, each with its figure in `signoff/pending`:

- Detailed route (review finding 11): `make signoff` runs two passes (78
  minutes at 12 threads, 44.4 GB peak of the machine's 47), which leave
  32,883 violations, 13,048 of the 31,336 reported markers in the CAM's box
  and most of the rest in the west half beside it. Every check that reads
  wires (routing, DRC, LVS, slack, electrical, clocks) fails from there.
- Clock tree: routed, the insertion and skew (565.2 ps and 139.4 ps at SS)
  and the clock slew (219.5 ps at TT) are over their limits, though the tree
  stage is within (r28); three clock nets lose their rule at global route.
- Static IR drop: 3.031% and 3.154% at the filter macros, over the 3% limit
  (r26: 2.969% and 2.986% on the same grid). Cutting the M6 landings of the
  macros' via stacks, which would free M6 tracks over the rows, raised the
  placed estimate from 2.70% to 2.96% (trial r27d) and was not taken.
  Since r28, M9 is 2.0 um wide at a 4.8 um pitch (run r29):
  on r28's placement the project's placed estimate fell from 2.66%/2.69% to
  2.28%/1.81% (run r29). The sign-off IR check has not yet read a routed
  design with that grid, so the item stays open.
- Timing repair at global route stops in its incremental route (GRT-0232),
  and the ECO stage (`make eco`) is not yet part of `make signoff`.
- Utilization: the fixed core is 50.6% used at placement against 52%, because
  the one-round synthesis took about 8,600 cells out after the outline was
  frozen. The project's floorplan check fails on it, and CI reports it as a
  listed miss (`tests/ci_misses.tsv`).
- No whole `make signoff` has passed; release 1.0 is not made.

A clean-clone `.ci/run` of 0e3b69f (the wider M9 grid) with an empty HOME
took about 14 minutes on the machine and ended with 12 steps passed, 0
failed, and the floorplan check as its one listed miss (utilization 50.60%
at placement with the padded placement; 6a618a9 gave the same in 10.5
minutes).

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
--only lock,design,bench,mutants,coverage`) beside the flow through placement
with the project's own checks, and ends with a line `N passed, N listed
misses, N failed`. A step listed in `tests/ci_misses.tsv` counts as a listed
miss only while it fails with exactly its listed item; passing, or failing on
anything else, fails CI (`make ci-report-selftest` shows both).

`make signoff` builds every stage to GDS and the views from a clean checkout,
runs the project's own checks and the two required results (trace comparison
and shape check), and then the whole `signoff run signoff/cxlha.toml
--record`. In r28 it took 2 hours 24 minutes from the floorplan to the
verdict: 30 minutes of placement, clock tree and global route on 8 threads,
78 minutes of detailed route (two passes) on 12, and 36 minutes of final
stages, views, checks and the sign-off run; it is not part of CI.
`make help` lists the other targets (`make sim`, `make model`, `make synth`,
`make place`, `make cts`, `make global-route`, `make detailed-route`,
`make final`, `make gds`, `make views`, `make clock-check`, `make checks`,
`make crossing-table`, `make overflow-map`, `make place-regions-selftest`,
`make eco`).

## Release

No release has been made. Release 1.0 waits for a `make signoff` run that
passes; until then the figures above come from the runs named in the table.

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
| `views/` | committed abstract and timing models (generated by `make views-update`) |
| `tests/` | unit benches, trace-comparison rows, bad inputs for the checks |
| `doc/` | specification, interface, review, model check, integration |
| `runs/` | run table, run records and history |

# paxton-cxlha

paxton-cxlha is the CXL.cache host agent of one x16 root port. It tracks the
device's D2H requests in a 48-entry request tracker, keeps an inclusive snoop
filter of the device cache (1,024 sets x 4 ways on eight 256x64 SRAM macros),
answers host snoops that miss the filter and sends the rest to the device,
orders GO and data ahead of later snoops, passes 512-bit data each way, and
has an AHB-Lite register slave on its own 400 MHz clock. It is written in
SystemVerilog and implemented on ASAP7 at 900 MHz with the project's own
Yosys and OpenROAD stages under make.

**The design is not signed off.** Its detailed route does not close: the
router's first pass leaves 131,206 violations (run r26, 123,562 in r24),
because the east-west wires of the two trackers and the data path need more
horizontal tracks than M2 to M7 give beside the filter macros. The last sign-off
run (r26, `make signoff` of commit d60b06e) ended SIGNOFF FAIL with 22 checks
passed; every miss is listed in `signoff/pending`.

![Routed layout, run r26](doc/images/cxlha_routed.png)

The picture is the routed design of run r26 (commit d60b06e): the filter's
four facing macro pairs at the top and bottom of the east half, the two 64x28
payload macros in the middle, signal wires only.

## Targets and results

The table holds the targets of the requirements against run r26, the `make
signoff` of commit d60b06e from an empty build folder, and the best earlier
figure where another run did better. r26 routes with one reserve per layer
over the whole core; r24 used a zero-reserve band and region adjustments that
gave M3 seven times its tracks in the global router. The RTL of both is the
frozen RTL of 99c22ab with the search address copies (0e36b78). The runs are
described in [runs/](runs/index.rst).

| Target | Requirement | r26, d60b06e | Best earlier, run |
|---|---|---|---|
| Setup and hold | met in func and shift at SS, TT and FF, extracted, 5% OCV | setup -498.4 ps at SS, -42.0 ps at TT (func); hold -82.4, -94.2, -101.3 ps at SS, TT, FF | setup -371.3 ps SS, -39.4 ps TT; hold -26.2, -38.2, -55.3 ps (r24) |
| Setup before routing | met | placed -2.0 ps (TNS -3.2 ps); after the tree -37.1 ps; at global route -292.5 ps | at global route -163.9 ps (r24) |
| Global route | no overflow | 2,126 overflowed edges, total 3,056 | 1,850, 2,714 on an inflated M3 (r24) |
| Detailed route | no violation | 131,206 after the router's first pass (104,016 rule violations and 23,632 shorts in the sign-off routing check) | 123,562 (r24) |
| DRC, LVS | clean | 27 of 30 DRC items fail (8,267 markers beyond a stock block's); 2,182 shorts | 26 of 29 (7,456 markers); 2,073 shorts (r24) |
| Slew, capacitance | within limits | 7,648 pins over the slew limit at SS, 11 over capacitance | 6,903 and 10 (r24) |
| Clock tree | clk insertion at most 350 ps, skew at most 80 ps at SS and FF | tree stage 308.4 ps, 45.9 ps (SS), 182.6 ps, 23.9 ps (FF); routed 664.4 ps, 233.9 ps (SS) | routed 586.4 ps, 147.6 ps (SS, r24) |
| Clock slew, port skew | 60 ps at TT; sign-off port skew 55.6 ps | 345.5 ps; 118.3 ps at SS | 241.4 ps; 80.7 ps (r24) |
| Static IR drop | at most 3% each rail | 2.969% on VDD, 2.986% on VSS (20.9 mV) at 71.1 mW | |
| RTL comparison | final netlist equals the RTL | pass (proof and random cycles) | |
| Outline | 1.5:1 at 52% utilization, fixed at freeze (38,300 to 39,100 um2, aspect 1.49 to 1.51) | 240.894 x 160.596 um (38,687 um2, 1.50); 50.8% of the core used at placement, outside 52 +- 1% | |
| Size | at most 100,000 placed cells | 73,937 synthesized, 87,572 placed after the tree | |
| SLVT share | at most 28% | 1.40% | |
| Throughput | 98% of depth over 128 cycles | 375 lines per 1,000 cycles (100%) | |
| Snoop miss | answered within 6 cycles | 5 cycles | |
| Coverage | 90% of lines and branches | 100% and 100%, one written exclusion | |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 90% (two equivalent survivors argued in the plan) | |
| Trace comparison | rebanked RTL equals the 256x128 build at the ports | twelve runs identical at every port | |
| Shape check | only 8 x fakeram_256x64 and 2 x fakeram7_64x28 | pass on the synthesized and the final netlist; fails on the 256x128 case | |
| Scan | 16 chains, shift at 100 MHz | 16 chains, 15,271 stages, every chain shifts | |
| Control outputs after reset | never unknown | none on RTL, synthesized and final netlists | |
| Views | rebuilt equal to committed | pass with the timing models of r26 committed in 91020ee (`signoff run --only rebuilt`); the recorded run compared r24's | |

## Closed and open

Closed: specification, interface, design review and integration notes;
protocol model check; RTL, reference model and self-checking bench with full
line and branch coverage and every mutant caught but two argued equivalent;
the filter rebanked onto 256x64 macros with the trace comparison and the shape
check; synthesis that keeps every RTL register, so that the RTL comparison
passes; a search address register for each CAM; the fixed outline; the clock
tree within its limits at the tree stage; the static IR drop under 3%;
scan (16 chains) with the project's scan shift, four-state and SLVT checks;
hand-off views built by `make views` and committed from r26; one routing
reserve per layer over the whole core, without region adjustments.

Open, each with its figure in `signoff/pending`:

- Routing (review finding 11): global route overflows 3,056 units, most of
  them at the south-west filter macro, where the snoop engine's own nets
  (766 of the 1,688 nets in its overflowed edges) cross the macro row on M6,
  and west of the payload macros. The detailed route is stopped after its
  first pass. Unit regions (r22) and CAM registers held west (r23a) made it
  worse; the search address copies (r24) cut the overflow by 45%. Every check
  that reads wires (routing, DRC, LVS, slack, electrical, clocks) fails from
  there.
- The clock nets lose their non-default rule at global route; kept, the
  router drops it net by net while overflow remains (r24b).
- The ECO stage (`make eco`) repairs slew, setup and hold on the routed
  database (r26: setup -498.4 to -100.0 ps estimated, 7,648 to 1,603 slew
  pins), but its detailed route on a database with 131,206 violations needed
  more than the machine's 47 GB, so it is not yet part of `make signoff`.
- Utilization: the fixed core is 50.8% used at placement against 52%,
  because the one-round synthesis took about 8,600 cells out after the
  outline was frozen. The project's floorplan check fails on it, and CI
  reports it as a listed miss (`tests/ci_misses.tsv`); the core stays as
  frozen while routing is short of tracks.
- No whole `make signoff` has passed; release 1.0 is not made.

A clean-clone `.ci/run` of 7bf3ea2 with an empty HOME took 9.7 minutes on
the machine and ended with 11 steps passed and the floorplan check as its one
listed miss.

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
--record`. It took about 3 hours on 8 threads in r24 and r26 and is not part
of CI.
`make help` lists the other targets (`make sim`, `make model`, `make synth`,
`make place`, `make cts`, `make global-route`, `make detailed-route`,
`make final`, `make gds`, `make views`, `make clock-check`, `make checks`,
`make crossing-table`, `make overflow-map`, `make eco`).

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

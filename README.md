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
router's first pass leaves 123,562 violations (run r24), because the east-west
wires of the two trackers and the data path need more horizontal tracks than
M2 to M7 give beside the filter macros. The last `make signoff` (r24, commit
0e36b78) ended SIGNOFF FAIL with 20 checks passed; every miss is listed in
`signoff/pending`.

![Routed layout, run r24](doc/images/cxlha_routed.png)

The picture is the routed design of run r24 (commit 0e36b78): the filter's
four facing macro pairs at the top and bottom of the east half, the two 64x28
payload macros in the middle, signal wires only.

## Targets and results

The table holds the targets of the requirements against the figures of run
r24, the `make signoff` of commit 0e36b78 from an empty build folder, whose
RTL is the frozen RTL of 99c22ab with the search address copies. The runs are
described in [runs/](runs/index.rst).

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Setup and hold | met in func and shift at SS, TT and FF, extracted, 5% OCV | setup -371.3 ps at SS, -39.4 ps at TT, +79.7 ps at FF (func); hold -26.2, -38.2, -55.3 ps at SS, TT, FF | `signoff run`, r24, 0e36b78 |
| Setup before routing | met | placed -2.0 ps (TNS -3.2 ps); after the tree -37.1 ps; at global route -163.9 ps | r24, 0e36b78 |
| Global route | no overflow | 1,850 overflowed edges, total 2,714 | r24, 0e36b78 |
| Detailed route | no violation | 123,562 after the router's first pass (98,432 in the sign-off routing check) | r24, 0e36b78 |
| DRC, LVS | clean | 26 of 29 DRC rule items fail (7,456 markers); 2,073 shorts | `signoff run`, r24 |
| Slew, capacitance | within limits | 6,903 pins over the slew limit at SS, 10 over capacitance | `signoff run`, r24 |
| Clock tree | clk insertion at most 350 ps, skew at most 80 ps at SS and FF | tree stage 308.4 ps, 45.9 ps (SS), 182.6 ps, 23.9 ps (FF); routed 586.4 ps, 147.6 ps (SS) | clock check, r24 |
| Clock slew, port skew | 60 ps at TT; sign-off port skew 55.6 ps | 241.4 ps; 80.7 ps | `signoff run`, r24 |
| Static IR drop | at most 3% each rail | 2.985% (20.9 mV) at 70.9 mW | `signoff run`, r24 |
| RTL comparison | final netlist equals the RTL | pass (proof and random cycles) | `signoff run`, r24 |
| Outline | 1.5:1 at 52% utilization, fixed at freeze (38,300 to 39,100 um2, aspect 1.49 to 1.51) | 240.894 x 160.596 um (38,687 um2, 1.50); 50.8% of the core used at placement, outside 52 +- 1% | r24; floorplan check in CI of 7a953ed |
| Size | at most 100,000 placed cells | 73,937 synthesized, 87,572 placed after the tree | r24 |
| SLVT share | at most 28% | 1.40% | SLVT check, r24 |
| Throughput | 98% of depth over 128 cycles | 375 lines per 1,000 cycles (100%) | bench, r24 |
| Snoop miss | answered within 6 cycles | 5 cycles | bench, r24 |
| Coverage | 90% of lines and branches | 100% and 100%, one written exclusion | `signoff run`, r24 |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 90% (two equivalent survivors argued in the plan) | `signoff run`, r24 |
| Trace comparison | rebanked RTL equals the 256x128 build at the ports | twelve runs identical; self-test told the bad build apart | `make signoff`, r24 |
| Shape check | only 8 x fakeram_256x64 and 2 x fakeram7_64x28 | pass on the synthesized and the final netlist; fails on the 256x128 case | `make signoff`, r24 |
| Scan | 16 chains, shift at 100 MHz | 16 chains, 15,271 stages, every chain shifts | scan shift check, r24 |
| Control outputs after reset | never unknown | none on RTL, synthesized and final netlists | four-state check, r24 |
| Views | rebuilt equal to committed | pass (views of r24 committed in 85f834a) | `signoff run --only rebuilt`, r24 |

## Closed and open

Closed: specification, interface, design review and integration notes;
protocol model check; RTL, reference model and self-checking bench with full
line and branch coverage and every mutant caught but two argued equivalent;
the filter rebanked onto 256x64 macros with the trace comparison and the shape
check; synthesis that keeps every RTL register, so that the RTL comparison
passes; a search address register for each CAM; the fixed outline; the clock
tree within its limits at the tree stage; the static IR drop under 3%; scan
(16 chains) with the project's scan shift, four-state and SLVT checks; hand-off
views built by `make views` and committed from r24.

Open, each with its figure in `signoff/pending`:

- Routing (review finding 11): about 5,400 nets cross the west half and
  3,800 the macro column at x = 130 um, against the horizontal tracks of M2,
  M4 and M6. Global route overflows there and the detailed route is stopped
  after its first pass. Unit regions (r22) and CAM registers held west (r23a)
  made it worse; the search address copies (r24) cut the overflow by 45%. Every
  check that reads wires (routing, DRC, LVS, slack, electrical, clocks) fails
  from there.
- The clock nets lose their non-default rule at global route; kept, the
  router drops it net by net while overflow remains (r24b).
- No ECO stage on the routed database exists yet.
- Utilization: the fixed core is 50.8% used at placement against 52%,
  because the one-round synthesis took about 8,600 cells out after the
  outline was frozen. The project's floorplan check fails on it, and CI
  reports it as a listed miss (`tests/ci_misses.tsv`); the core stays as
  frozen while routing is short of tracks.
- No whole `make signoff` has passed; release 1.0 is not made.

A clean-clone `.ci/run` of 7a953ed with an empty HOME took 13.5 minutes on
the machine (function checks 5.3 minutes, placement 9.7 minutes beside them)
and passed 10 of 11 steps; the floorplan check is the one that failed.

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
--record`. It took about 3 hours on 8 threads in r24 and is not part of CI.
`make help` lists the other targets (`make sim`, `make model`, `make synth`,
`make place`, `make cts`, `make global-route`, `make detailed-route`,
`make final`, `make gds`, `make views`, `make clock-check`, `make checks`,
`make crossing-table`).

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

# paxton-cxlha

paxton-cxlha is the CXL.cache host agent of one x16 root port. It tracks the
device's D2H requests in a 48-entry request tracker, keeps an inclusive snoop
filter of the device cache (1,024 sets x 4 ways on eight 256x64 SRAM macros),
answers host snoops that miss the filter and sends the rest to the device,
orders GO and data ahead of later snoops, passes 512-bit data each way, and
has an AHB-Lite register slave on its own 400 MHz clock. It is written in
SystemVerilog and implemented on ASAP7 at 900 MHz with the project's own
Yosys and OpenROAD stages under make.

**The design is not signed off.** The latest sign-off run, r35 (`make
signoff` at commit ad1e28b on the build of r34, which is `make signoff` from
an empty build folder at e86463f), ended SIGNOFF FAIL with 21 checks passed
(r34 itself: 22). Its ECO stage
dropped the router's patches from the layout, which a later commit fixes
(not yet run), so the route, DRC and LVS figures below are r34's. Every miss
is listed in `signoff/pending` and below.

![Routed layout, r34's route](doc/images/cxlha_routed.png)

The picture is r34's route, drawn from r35's final database (`make
final-picture`, reduced to 800 pixels), signal wires only. The filter's four facing macro pairs sit
at the top and bottom of the east half, and the snoop tracker's CAM is the
dense block left of centre.

## Targets and results

The table holds the requirements' targets against run r35 (ad1e28b) and, for
the stages before the ECO, run r34 (e86463f), whose route r35 kept. The runs
are described in [runs/](runs/index.rst).

| Target | Requirement | Result | Run |
|---|---|---|---|
| Setup and hold | met in func and shift at SS, TT and FF, extracted, 5% OCV | setup -89.0 ps at SS (142 endpoints; -165.9 ps and 1,244 before the ECO in r34), met at TT and FF; hold -11.7, -14.6, -20.5 ps at SS, TT, FF (4, 6, 24 endpoints, input paths from `fab_snp_addr`) | r35 |
| Global route | no overflow, clock rules kept | 0 overflowed edges after repair (5 before), rule kept on all 232 trunk nets | r34 |
| Detailed route | no violation | 25 router violations after ten passes; sign-off counts 25 markers, 7 shorts | r34 |
| DRC, LVS | clean, no class beyond a stock block's | 2 markers beyond a stock block's (M4.AUX.3 in the route's spot); 3 shorts | r34 |
| Slew, capacitance | within limits | 4,078, 359 and 178 pins over the slew limit at SS, TT, FF; 1 to 2 over capacitance | r35 |
| Clock tree | clk insertion at most 350 ps, skew at most 80 ps at SS and FF | routed 558.5 ps, 138.9 ps (SS), 378.1 ps, 108.8 ps (FF) | r34, r35 |
| Clock slew, port skew | 60 ps at TT; sign-off port skew 55.6 ps | clock slew 162.2 ps (557 of 15,281 pins); port skew 58.1 ps at SS (1 register over) | r35 |
| Static IR drop | at most 3% each rail | 2.37% (VDD), 2.19% (VSS) | r35 |
| RTL comparison | final netlist equals the RTL | pass | r35 |
| Outline | 1.5:1, fixed at freeze (38,300 to 39,100 um2, aspect 1.49 to 1.51) | 240.894 x 160.596 um (38,687 um2, 1.50); 50.6% of the core used at placement against 52 +- 1% | r34 |
| Size | planned about 50,000 placed cells; sign-off ceiling 100,000 | 73,937 synthesized, 90,009 placed | r34 |
| SLVT share | at most 28% | 5.84% after the ECO (1.49% in r34) | r35 |
| Throughput | 98% of depth over 128 cycles | 375 lines per 1,000 cycles (100%) | r35 |
| Snoop miss | answered within 6 cycles | 5 cycles | r35 |
| Coverage | 90% of lines and branches | 100% and 100%, one written exclusion | r35 |
| Mutants | 85% of 30, 70% of 20 in control | 100%, 90% (two equivalent survivors argued in the plan) | r35 |
| Trace comparison | rebanked RTL equals the 256x128 build at the ports | twelve runs identical at every port | r34 |
| Shape check | only 8 x fakeram_256x64 and 2 x fakeram7_64x28 | pass on the synthesized and the final netlist; fails on the 256x128 case | r35 |
| Scan | 16 chains, shift at 100 MHz | 16 chains, 15,271 stages, every chain shifts | r35 |
| Control outputs after reset | never unknown | none on RTL, synthesized and final netlists | r35 |
| Views | rebuilt equal to committed | r35's views are committed after the run | r35 |

## Closed and open

Closed: specification, interface, design review and integration notes; the
protocol model check; RTL, reference model and a self-checking bench with
full line and branch coverage; the filter rebanked onto 256x64 macros with
the trace comparison and the shape check; synthesis that keeps every RTL
register; the fixed outline; scan with the project's scan shift, four-state
and SLVT checks; hand-off views; global-route overflow; static IR drop; the
power grid's DRC classes (M6.W.2, V7.M7.EN.1, gone since the 0.6 um M8
straps); and `make signoff` from an empty build folder in one session (r34,
4 hours 31 minutes).

Open, each with its figure in `signoff/pending`:

- The routed ECO (flavour swaps, no rerouting) is in `make signoff` and took
  setup from -165.9 to -89.0 ps, but r35 showed that it lost the router's
  patches; the fix (32d50f8) keeps every wire and is not yet run.
- Detailed route: 25 violations after ten passes (162 in r32), at the edge
  of the snoop tracker CAM's box (x about 85 um) and beside the filter
  macros (x 150 to 158 um). They give the 2 DRC markers and the 3 LVS shorts.
- Timing: setup -89.0 ps at SS after the ECO (worst into a tracker CAM gate's
  enable), hold up to -20.5 ps on input paths that the flow's own timing
  does not see. The rest of the setup miss is the tree's skew on port paths
  and slow nets that need sizes, which a flavour swap cannot give.
- Clock tree: insertion 558.5 ps and skew 138.9 ps at SS against 350 and 80.
  Copies of the clock gates for each group of their registers (e9ac7c6,
  trial r34a) bring the tree-stage skew to 41.5 ps; they are committed and
  not yet routed. The insertion stays near 470 ps.
- Clock slew (162 ps at TT against 60) and slew at SS (4,078 pins):
  these need sizes or buffers, which the flavour-only ECO cannot give.
- Utilization 50.6% of the fixed core against 52% (a listed miss in CI).
- Review finding 17 stays open: a faulty device's bogus RspIFwdM data leaves
  the fabric waiting; `test=snoop_hit` now checks the frozen behaviour.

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
A clean-clone `.ci/run` of fb4e1fa with an empty HOME took 11 minutes and
ended with 14 steps passed, 0 failed, and the floorplan check (utilization
50.61%) as its one listed miss. Later commits change only the routed ECO and
documents, which CI does not run.

`make signoff` builds every stage to GDS and the views from a clean
checkout, including the routed ECO, runs the project's scan shift,
four-state and SLVT checks, the bump feed-point check and the two required
results (trace comparison and shape check), and then `signoff run
signoff/cxlha.toml --record`. From an empty build folder it took 4 hours 34
minutes in r34: 26 minutes to global route, 2 hours 56 minutes of detailed
route on 12 threads (43.9 GB peak of the machine's 47), 11 minutes of final
stages and views, about 32 minutes of checks and trace comparison, and 23
minutes of sign-off. No other large job can run beside the detailed route.
`make help` lists every target, among them `make sim`, `make model`,
`make synth`, `make place`, `make cts`, `make global-route`,
`make detailed-route`, `make eco`, `make final`, `make gds`, `make views`,
`make clock-check`, `make checks` and `make overflow-map`.

## Release

No release has been made. Release 1.0 will be the commit whose `make
signoff` from a clean checkout gives the figures in this README. r35 ran on
r34's route rather than from a clean checkout, and commits after it (split
clock gates, the finding-17 test) have not been through a whole run, so no
commit qualifies yet.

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

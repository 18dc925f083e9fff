# paxton-cxlha

paxton-cxlha is the CXL.cache host agent of one x16 root port. It tracks the
device's D2H requests in a 48-entry request tracker, keeps an inclusive snoop
filter of the device cache (1,024 sets x 4 ways on eight 256x64 SRAM macros),
answers host snoops that miss the filter and sends the rest to the device,
orders GO and data ahead of later snoops, passes 512-bit data each way, and
has an AHB-Lite register slave on its own 400 MHz clock. It is written in
SystemVerilog and implemented on ASAP7 at 900 MHz with the project's own
Yosys and OpenROAD stages under make.

![Placed layout, run r06](doc/images/cxlha_placed.png)

The picture is the placed design of run r06 (RTL commit 1f697af): the filter's
four facing macro pairs in the east, the two 64x28 payload macros in the
middle, metal hidden. **The design is not signed off.** It has been placed and its clock tree built and
repaired, but global route still overflows, so no GDS and no full sign-off run
exist yet.

## Targets and results

The table holds the targets of the requirements against the latest measured
figure, with the run that gave it. Runs are described in [runs/](runs/index.rst).
The RTL is frozen at commit 99c22ab (see the plan, section 16.2).

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| Clock clk, placed | 900 MHz (1.111 ns), setup at SS with 5% OCV, 30 ps; placed bound -56 ps | WNS -0.9 ps, TNS -1.6 ps | r12, 99c22ab |
| Clock clk, after the clock tree | setup and hold met at SS and FF | slow setup -27.4 ps (TNS -0.44 ns), hold +20.9 ps; fast setup +142.0 ps, hold +9.8 ps | r15, 52467d6 |
| Global route | no overflow before detailed routing | 183 edges left on the clock-tree database (M6 137, M4 29, M2 6), most at the west end of the north macro row | r15, 52467d6 |
| Placed cells | about 50,000 | 90,609 standard cells and 5,043 taps (placed); 96,580 standard cells after the clock tree (1,279 clock buffers, 4,589 hold buffers), 54.5% of the core | r12, r15 |
| Tracker depth | 48 to 64, nearest 50,000 cells | 48 | 1f697af |
| Utilization | 52%, 1.5:1 rectangle | 51.9%, core 233.7 x 157.7 um, outline fixed at freeze | r12, 99c22ab |
| SLVT share | at most 28% of cells | 0.48% placed | r12, 99c22ab |
| Insertion, skew | at most 350 ps, 80 ps over every sink | clk 311 ps, 76.4 ps at SS (187 ps, 51.5 ps at FF), SRAM clock pins included; hclk 64.5 ps, 1.4 ps | `make clock-check`, r15 |
| Throughput | 98% of depth over 128 cycles | 375 lines per 1,000 cycles, 100% | bench `test=workload`, 99c22ab |
| Snoop miss | answered within 6 cycles | 5 cycles | bench `test=snoop_miss`, 99c22ab |
| Trace comparison | rebanked RTL equals 256x128 build at the ports | all twelve runs identical, 69,628 cycles | `make trace-compare`, 4be431a |
| Shape check | only listed macro shapes | 8 x fakeram_256x64, 2 x fakeram7_64x28 | `make shape-check`, synthesized netlist |
| Coverage | 90% of lines and branches | 100% and 100%, one exclusion (scan-only reset bypass) | r10, 99c22ab |
| Static IR drop | at most 3% per rail | estimate 2.90% VDD, 2.36% VSS (placed, default activity, SRAMs at 2.5 and 1.0 mW) | `make ir-estimate` on 59f29bd |
| Scan chains | 16 chains, shift at 100 MHz | 16 chains, 15,196 stages, every chain shifts in Icarus with no wrong bit | `make scan-shift` on r15's placement, 52467d6 |
| Control outputs after reset | never unknown | none unknown on RTL, synthesized and placed netlists | `make xstate` |

## What is closed and what is open

Closed:

- Specification, interface, design review and integration notes in `doc/`.
- Two Murphi models (`make model`), which found five protocol holes; each is
  in the specification and the review table, and each counterexample is a
  bench test.
- The whole RTL at full size, the reference model and the self-checking bench;
  all twelve runs pass. The snoop-miss latency and the throughput goal are
  met. Coverage is 100% of lines and branches with one written exclusion.
- The filter rebanked onto eight 256x64 macros; the trace comparison and the
  shape check run, and each was seen to fail on a bad input.
- Synthesis, constraints for func, shift and the flow, floorplan, macro and
  pin placement, power grid, scan swap and stitching of 16 chains, placement
  with setup repair. Placed timing meets the placed bound of -56 ps (r12).
- RTL freeze at 99c22ab, with the outline fixed from the measured area.
- Clock tree with the SRAM clock pins on register leaves, timing and hold
  repair at both corners, and the project's clock check over every sink.
- The project's own checks: scan shift through every chain, four-state
  outputs after each reset, SLVT share (`make checks`, `make
  checks-selftest`; see `doc/signoff_checks.rst`).
- A clean-clone `.ci/run` of 52467d6, the last commit that changes an input
  of CI, passed 11 of 11 steps, with lock, design, bench, coverage and
  mutants all passing.

Open:

- Routing. With the stock reserve of 0.25 on every layer, global route
  overflowed by about 29,000 horizontal edges, in the west half where the
  tracker CAM lies (run r13). A smaller reserve on the horizontal layers left
  285 edges on the placed design and 183 on the clock-tree database (run
  r15), most of them where the tracker CAM's strip meets the west end of the
  north macro row. The route stage stops on overflow, so detailed routing,
  fill, GDS, the hand-off views and the whole sign-off run in both modes have
  not been made, and `make signoff` has never run through. Review finding 11
  stays open. The finishing, GDS and view stages ran only on a three-cell
  design and on a copy of the clock-tree database standing in for a routed
  one.
- After the clock tree, setup at the slow corner misses by 27.4 ps (TNS
  -0.44 ns, run r15); the repair at global route has not yet been measured.
- Size. The placed design holds 90,609 standard cells against about 50,000
  planned, and the clock tree and hold repair add about 6,000 more (run r15).
  Grouping the scan chains by clock net cut the hold buffers from 8,044 to
  4,589; 2,739 of them still hold shift paths between branches of the tree.
- The mutant check passes with no margin: 26 of 30 in the "all" draw (26
  needed) and 17 of 20 in control. Seven survivors are argued in the
  plan's verification section as not visible at the ports.
- A clean-clone `.ci/run` of 52467d6 took about 28 minutes on a shared
  machine, against the aim of 20: mutants alone took 28 minutes, the bench
  and coverage 15 each.
- The IR estimate is from the placed database of 59f29bd, with a thin margin
  (2.90%), and M9 could not be made denser over the macro rows.
- The project's own checks ran on the placed design only; utilization and
  outline are checked on the placed database only.
- Two RTL arms are unreachable from the ports (the error arm of the tracker's
  `filter_state()`, whose only call passes 0, and the bridge's wait-phase
  error arm, since the register bank never reports an error). Both are
  harmless and left as they are under the freeze.

## Building and testing

The tools are the machine's: OpenROAD, Yosys (with `read_slang`), Verilator,
Icarus Verilog, KLayout, Python 3, Debian's `rumur` for `make model`, and the
sign-off command `signoff`, which this project needs and does not contain.
`build/` is where every result goes; it may be a link to a larger disk.

The test command is

    make ci

which runs the sign-off function checks (`signoff run signoff/cxlha.toml
--only lock,design,bench,mutants,coverage`) beside the flow through placement
with the project's own checks (constraints, shape check, floorplan and scan
check, `signoff run --early` on the placed database), and ends with a line
`N passed, N failed`.

`make signoff` rebuilds every stage to GDS from a clean checkout, runs the
whole `signoff run signoff/cxlha.toml` and the project's own checks. It takes
hours and is not part of CI.

Other targets: `make sim` (bench runs), `make model`, `make trace-compare`,
`make synth`, `make place`, `make cts`, `make global-route`, `make
detailed-route`, `make final`, `make gds`, `make views`, `make clock-check`,
`make checks`, `make ir-estimate`, `make picture`, `make help` for the full
list.

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the SRAM macros |
| `model/` | reference model used by the bench |
| `tb/` | top-level testbench and its pending list |
| `formal/` | Murphi protocol models |
| `flow/` | technology set-up, synthesis, constraints, place-and-route stages |
| `scripts/` | Python on OpenDB and the project's own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `tests/` | unit benches, trace-comparison rows, bad inputs for the checks |
| `doc/` | specification, interface, review, model check, integration |
| `runs/` | run table and records |

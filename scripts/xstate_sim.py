#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# xstate_sim.py : four-state simulation of control outputs after reset
# -----------------------------------------------------------------------------

import argparse
import json
import re
import sys
from pathlib import Path

from cell_models import ROOT, derive, macro_models, platform_dir, run

BENCH = ROOT / "tests" / "xstate" / "cxlha_xstate_tb.sv"
CLOCK_GATE_STUB = """(* blackbox *)
module ICGx1_ASAP7_75t_R (output GCLK, input ENA, input SE, input CLK);
endmodule
"""


# ---------------------------------------------------------------- RTL
def elaborate(design, replacements, out_dir, threads):
    """RTL of design.json written out as plain Verilog by Yosys."""
    files = [str(ROOT / name) for name in design["files"]]
    for original, variant in replacements:
        target = str(ROOT / original)
        if target not in files:
            sys.exit(f"xstate_sim: FAIL, {original} is not in design.json")
        files[files.index(target)] = str(ROOT / variant)
    stub = out_dir / "clock_gate_stub.v"
    stub.write_text(CLOCK_GATE_STUB)
    netlist = out_dir / "rtl.v"

    # Icarus cannot parse every SystemVerilog form of the RTL, so Yosys reads it
    # and writes processes and muxes. A mux on an unknown select then gives X
    # where its inputs differ, which is stricter than an if statement.
    script = "; ".join([
        f"read_verilog -lib {stub}",
        f"read_slang --top {design['top']} --threads {threads} --ignore-assertions "
        + " ".join(files + [str(path) for path in macro_models()]),
        f"hierarchy -top {design['top']}",
        "proc",
        "bwmuxmap",
        "opt_clean",
        f"write_verilog -noattr {netlist}",
    ])
    status = run(["yosys", "-q", "-p", script], out_dir / "yosys.log", 600)
    if status != 0 or not netlist.exists():
        print((out_dir / "yosys.log").read_text()[-2000:])
        sys.exit(f"xstate_sim: FAIL, Yosys could not elaborate the RTL (see {out_dir / 'yosys.log'})")
    return [netlist, platform_dir() / "verilog" / "stdcell" / "asap7sc7p5t_SEQ_RVT_TT_220101.v"]


# ---------------------------------------------------------------- simulation
def simulate(label, sources, out_dir):
    binary = out_dir / "xstate.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "cxlha_xstate_tb", str(BENCH)]
    command += [str(path) for path in sources]
    status = run(command, out_dir / "iverilog.log", 900)
    errors = [line for line in (out_dir / "iverilog.log").read_text().splitlines()
              if "error" in line.lower() and "sorry" not in line]
    if status != 0 or errors:
        print("\n".join(errors[:20]))
        sys.exit(f"xstate_sim: FAIL {label}, Icarus could not compile (see {out_dir / 'iverilog.log'})")

    log = out_dir / "xstate.log"
    status = run(["vvp", "-n", str(binary)], log, 1800)
    lines = log.read_text().splitlines()
    for line in lines:
        if line.startswith("xstate: ") and not line.startswith(("xstate: PASS", "xstate: FAIL")):
            print(line)
    verdicts = [line for line in lines if re.match(r"xstate: (PASS|FAIL)", line)]
    if status is None:
        sys.exit(f"xstate_sim: FAIL {label}, simulation timed out")
    if status != 0 or len(verdicts) != 1:
        sys.exit(f"xstate_sim: FAIL {label}, simulation ended without a verdict (see {log})")
    verdict = verdicts[0].replace("xstate: ", "")
    print(f"xstate_sim: {verdict.split(',')[0]} {label},{verdict.partition(',')[2]}")
    return verdict.startswith("PASS")


def main():
    parser = argparse.ArgumentParser()
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", action="store_true", help="the RTL that design.json lists")
    source.add_argument("--netlist", help="a gate-level netlist of cxlha")
    parser.add_argument("--replace", action="append", default=[], metavar="ORIGINAL=VARIANT",
                        help="simulate a variant file in place of an RTL file")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    if args.rtl:
        design = json.loads((ROOT / "design.json").read_text())
        replacements = [tuple(item.split("=", 1)) for item in args.replace]
        label = "rtl" + "".join(f" with {variant}" for _, variant in replacements)
        sources = elaborate(design, replacements, out_dir, args.threads)
    else:
        netlist = Path(args.netlist)
        if not netlist.exists():
            sys.exit(f"xstate_sim: FAIL, no netlist {netlist}")
        label = f"netlist {netlist}"
        sources = [netlist] + derive(out_dir / "cells") + macro_models()
    sys.exit(0 if simulate(label, sources, out_dir) else 1)


if __name__ == "__main__":
    main()

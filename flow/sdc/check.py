#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check.py : SDC check of one mode with OpenSTA
# -----------------------------------------------------------------------------

import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

# Inputs that may lack set_input_delay.
UNDELAYED = {
    "func": {"clk", "hclk"},
    "flow": {"clk", "hclk"},
    "shift": {"clk", "hclk"},
}

# Inputs that each mode holds by case analysis, and no others.
HELD = {
    "func": {"test_mode", "scan_en"},
    "flow": {"test_mode"},
    "shift": {"test_mode"},
}


def sections(log):
    found = {}
    name = None
    for line in log.splitlines():
        marker = re.match(r"check: (\w+)", line)
        if marker:
            name = marker.group(1)
            found[name] = []
        elif name:
            found[name].append(line)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--mode", required=True, choices=sorted(UNDELAYED))
    parser.add_argument("--tech", default="build/tech/tech.tcl")
    parser.add_argument("--log", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    for path in (args.netlist, args.sdc, args.tech):
        if not Path(path).is_file():
            sys.exit(f"sdc check: cannot read {path}")

    env = dict(os.environ, TECH_TCL=args.tech, CHECK_NETLIST=args.netlist,
               CHECK_TOP=args.top, CHECK_SDC=args.sdc, CHECK_LOG=args.log)
    command = ["sta", "-no_init", "-no_splash", "-exit", str(Path(__file__).with_name("check.tcl"))]
    try:
        run = subprocess.run(command, env=env, capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"sdc check: OpenSTA took over {args.timeout} s on {args.sdc}")
    log = run.stdout + run.stderr
    Path(args.log).write_text(log)

    found = sections(log)
    problems = []
    if run.returncode != 0 or "end" not in found:
        problems.append(f"OpenSTA stopped (exit {run.returncode}); see {args.log}")

    # Anything OpenSTA says while reading the SDC is a fault: a name that
    # matches nothing, a port of the wrong direction, a bad option.
    for line in found.get("reading", []):
        if re.match(r"(Warning|Error|\[WARNING|\[ERROR)", line):
            problems.append(f"reading: {line.strip()}")

    held = [line for line in found.get("gates", []) if line.startswith("gates held")]

    held_inputs = set()
    for line in found.get("held", []):
        fields = line.split()
        if fields[:1] == ["held"]:
            held_inputs.add(fields[1])
        elif line.strip():
            problems.append(f"held: {line.strip()}")
    for port in sorted(held_inputs - HELD[args.mode]):
        problems.append(f"input {port} is held by case analysis, so no path from it is timed")
    for port in sorted(HELD[args.mode] - held_inputs):
        problems.append(f"input {port} is not held by case analysis")

    for line in found.get("setup", []):
        if line.strip():
            problems.append(f"check_setup: {line.strip()}")

    for line in found.get("ports", []):
        fields = line.split()
        if fields[:1] == ["undelayed"] and fields[2] not in UNDELAYED[args.mode]:
            problems.append(f"{fields[1]} {fields[2]} has no set_{fields[1]}_delay")

    counts = []
    for line in found.get("crossings", []):
        fields = line.split()
        if fields[:2] == ["crossing", "paths"]:
            counts.append(" ".join(fields[2:]))
        elif fields[:1] == ["crossing"]:
            side, launch, capture, pin = fields[1:5]
            what = "keeps a hold check" if side == "min" else "has no path delay bound"
            problems.append(f"crossing {launch} to {capture} at {pin} {what}")

    print(f"sdc check {args.mode}: {args.sdc} on {args.netlist}")
    print(f"  crossing paths found (side, launch, capture, count): {'; '.join(counts)}")
    for line in held:
        print(f"  {line}")
    if problems:
        for problem in problems[:50]:
            print(f"  ERROR {problem}")
        if len(problems) > 50:
            print(f"  ... and {len(problems) - 50} more, see {args.log}")
        print(f"sdc check {args.mode} FAILED: {len(problems)} problem(s)")
        return 1
    print(f"sdc check {args.mode} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

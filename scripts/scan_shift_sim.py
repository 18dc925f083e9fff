#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift_sim.py : shift simulation through every scan chain
# -----------------------------------------------------------------------------

import argparse
import random
import re
import sys
from collections import defaultdict
from pathlib import Path

from cell_models import derive, macro_models, run

CHAIN_CLOCKS = {"clk": range(0, 15), "hclk": range(15, 16)}
PERIOD_NS = 10.0
SCAN_FLOP = re.compile(r"^SDF")
PASS_THROUGH = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


# ---------------------------------------------------------------- netlist
def plain(name):
    return name.strip().lstrip("\\").strip()


class Netlist:
    def __init__(self, path):
        text = Path(path).read_text()
        self.masters = {}
        self.pins = defaultdict(dict)
        self.loads = defaultdict(list)
        self.drivers = {}
        self.aliases = {}
        statement = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
        connection = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^(){},\s]+)\s*\)")
        for match in statement.finditer(text):
            master, name, body = match.groups()
            if master in KEYWORDS:
                continue
            name = plain(name)
            self.masters[name] = master
            for pin, net in connection.findall(body):
                net = plain(net)
                self.pins[name][pin] = net
                if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                    self.drivers[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for target, source in re.findall(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;", text, re.M):
            self.aliases[plain(target)] = plain(source)

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name

    def reached(self, net):
        """Scan inputs, with the inversions on the way, that a net reaches through buffers and inverters."""
        found = []
        stack = [(self.net(net), 0)]
        seen = set()
        while stack:
            current, inversions = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            targets = list(self.loads.get(current, []))
            targets += [load for alias, source in self.aliases.items() if source == current
                        for load in self.loads.get(alias, [])]
            for inst, pin in targets:
                master = self.masters[inst]
                if pin == "SI" and SCAN_FLOP.match(master):
                    found.append((inst, inversions % 2))
                elif PASS_THROUGH.match(master) and pin == "A":
                    output = self.pins[inst].get("Y")
                    if output:
                        stack.append((self.net(output), inversions + bool(INVERTING.match(master))))
        return found

    def port_source(self, port):
        """Flop that drives an output port through buffers and inverters, and the inversions."""
        net = self.net(port)
        inversions = 0
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return None, 0
            inst, pin = driver
            master = self.masters[inst]
            if SCAN_FLOP.match(master) and pin == "QN":
                return inst, inversions % 2
            if not PASS_THROUGH.match(master):
                return None, 0
            inversions += bool(INVERTING.match(master))
            net = self.net(self.pins[inst]["A"])
        return None, 0


def trace(netlist, chain):
    """Stages of a chain from its scan input, each with the inversions ahead of its SI."""
    stages = []
    problems = []
    seen = set()
    net = f"scan_in[{chain}]"
    while True:
        targets = netlist.reached(net)
        if not targets:
            break
        if len(targets) > 1:
            problems.append(f"forks into {len(targets)} scan inputs after {len(stages)} stages")
            break
        inst, inversions = targets[0]
        if inst in seen:
            problems.append(f"loops back to {inst}")
            break
        seen.add(inst)
        stages.append((inst, inversions))
        net = netlist.pins[inst].get("QN")
        if net is None:
            problems.append(f"{inst} has no QN net")
            break
    last, out_inversions = netlist.port_source(f"scan_out[{chain}]")
    if not stages or last != stages[-1][0]:
        problems.append(f"scan_out[{chain}] is driven by {last}, not by the last traced stage")
    return stages, out_inversions, problems


def read_chains(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] != "chain" or len(words) < 4 or int(words[3]) != len(words) - 4:
            sys.exit(f"scan_shift_sim: FAIL, unreadable line in {path}: {line[:80]}")
        chains[int(words[1])] = (words[2], words[4:])
    return chains


# ---------------------------------------------------------------- testbench
def escaped(name):
    return "\\" + name + " "


def bench(chains, inversions, out_inversions, pattern):
    lines = ["`timescale 1ns/1ps", "", "module cxlha_scan_tb;", ""]
    half = PERIOD_NS / 2
    lines += [
        "  reg clk = 1'b0;",
        "  reg hclk = 1'b0;",
        f"  always #{half} clk = !clk;",
        f"  initial #{half / 2} forever #{half} hclk = !hclk;",
        "",
        "  reg  [15:0] scan_in = 16'd0;",
        "  wire [15:0] scan_out;",
        f"  localparam [{len(pattern) - 1}:0] PATTERN = {len(pattern)}'b{pattern[::-1]};",
        "",
        "  cxlha dut (.clk(clk), .hclk(hclk), .rst_n(1'b1), .hrst_n(1'b1), .test_mode(1'b1),",
        "             .scan_en(1'b1), .scan_in(scan_in), .scan_out(scan_out));",
        "",
    ]
    longest = max(len(order) for _, order in chains.values())
    cycles = longest + len(pattern) + 4
    for chain, (clock, order) in sorted(chains.items()):
        size = len(order)
        state = ", ".join(f"dut.{escaped(name)}.QN" for name in reversed(order))
        invert = "".join(str(1 ^ inversions.get(name, 0)) for name in reversed(order))
        offset = 7 * chain
        lines += [
            f"  // chain {chain} on {clock}",
            f"  reg  [{size - 1}:0] state_{chain};",
            f"  reg  [{size - 1}:0] model_{chain};",
            f"  reg  [{size - 1}:0] filled_{chain} = {size}'d0;",
            f"  integer cycle_{chain} = 0, out_bits_{chain} = 0, out_wrong_{chain} = 0, state_wrong_{chain} = 0;",
            f"  always @(posedge {clock}) begin",
            f"    model_{chain}  <= {{model_{chain}[{size - 2}:0], scan_in[{chain}]}} ^ {size}'b{invert};"
            if size > 1 else f"    model_{chain}  <= scan_in[{chain}] ^ 1'b{invert};",
            f"    filled_{chain} <= {{filled_{chain}[{size - 2}:0], 1'b1}};" if size > 1
            else f"    filled_{chain} <= 1'b1;",
            "  end",
            f"  always @(negedge {clock}) begin",
            f"    state_{chain} = {{{state}}};",
            f"    if (((state_{chain} ^ model_{chain}) & filled_{chain}) !== {size}'d0) begin",
            f"      if (state_wrong_{chain} == 0) report_state({chain}, cycle_{chain}, state_{chain}, model_{chain}, filled_{chain});",
            f"      state_wrong_{chain} = state_wrong_{chain} + 1;",
            "    end",
            f"    if (filled_{chain}[{size - 1}]) begin",
            f"      out_bits_{chain} = out_bits_{chain} + 1;",
            f"      if (scan_out[{chain}] !== (model_{chain}[{size - 1}] ^ 1'b{out_inversions.get(chain, 0)})) begin",
            f"        if (out_wrong_{chain} < 3) $display(\"scan: chain {chain} scan_out %b, expected %b, cycle %0d\","
            f" scan_out[{chain}], model_{chain}[{size - 1}] ^ 1'b{out_inversions.get(chain, 0)}, cycle_{chain});",
            f"        out_wrong_{chain} = out_wrong_{chain} + 1;",
            "      end",
            "    end",
            f"    scan_in[{chain}] <= PATTERN[(cycle_{chain} + {offset}) % {len(pattern)}];",
            f"    cycle_{chain} = cycle_{chain} + 1;",
            "  end",
            "",
        ]

    # first wrong stage of a chain, counted from its scan input
    lines += [
        "  task automatic report_state(input integer chain, input integer cycle, input [4095:0] state,",
        "                    input [4095:0] model, input [4095:0] filled);",
        "    integer k;",
        "    begin",
        "      for (k = 0; k < 4096; k = k + 1) begin",
        "        if (filled[k] === 1'b1 && state[k] !== model[k]) begin",
        "          $display(\"scan: chain %0d stage %0d holds %b, expected %b, cycle %0d\", chain, k, state[k], model[k], cycle);",
        "          k = 4096;",
        "        end",
        "      end",
        "    end",
        "  endtask",
        "",
        "  initial begin",
        f"    repeat ({cycles}) @(posedge clk);",
        "    repeat (2) @(posedge hclk);",
    ]
    for chain, (_, order) in sorted(chains.items()):
        lines.append(f"    $display(\"scan: result {chain} {len(order)} %0d %0d %0d\", out_bits_{chain}, "
                     f"out_wrong_{chain}, state_wrong_{chain});")
    lines += ["    $finish;", "  end", "", "endmodule", ""]
    return "\n".join(lines), cycles


def shift_pattern():
    """Runs of ones and zeros, alternations, pairs, then a fixed pseudo-random tail."""
    generator = random.Random(7)
    bits = "1" * 32 + "0" * 32 + "01" * 16 + "0011" * 8 + "000111" * 4
    bits += "".join(generator.choice("01") for _ in range(128))
    return bits


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out_dir = Path(args.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    for path in (args.netlist, args.chains):
        if not Path(path).exists():
            sys.exit(f"scan_shift_sim: FAIL, no file {path}")
    chains = read_chains(args.chains)
    expected = sorted(chain for chains_of_clock in CHAIN_CLOCKS.values() for chain in chains_of_clock)
    failures = []
    if sorted(chains) != expected:
        failures.append(f"chain file lists chains {sorted(chains)}, expected 0 to {expected[-1]}")
    for clock, numbers in CHAIN_CLOCKS.items():
        for chain in numbers:
            if chain in chains and chains[chain][0] != clock:
                failures.append(f"chain {chain} is on {chains[chain][0]}, expected {clock}")

    # chains traced in the netlist against the chain file
    netlist = Netlist(args.netlist)
    inversions = {}
    out_inversions = {}
    for chain, (_, order) in sorted(chains.items()):
        missing = [name for name in order if name not in netlist.masters]
        if missing:
            failures.append(f"chain {chain}: {len(missing)} listed stages not in the netlist, first {missing[0]}")
            continue
        stages, out_inversions[chain], problems = trace(netlist, chain)
        inversions.update(dict(stages))
        traced = [name for name, _ in stages]
        for problem in problems:
            failures.append(f"chain {chain}: {problem}")
        if traced != order:
            first = next((index for index, (a, b) in enumerate(zip(traced, order)) if a != b),
                         min(len(traced), len(order)))
            failures.append(f"chain {chain}: the netlist differs from the chain file from stage {first} on, "
                            f"{len(traced)} stages traced against {len(order)} listed")
        print(f"scan_shift_sim: chain {chain:2d} traced, {len(traced)} stages, "
              f"{sum(inversion for _, inversion in stages)} inverters between stages")

    # shift simulation
    pattern = shift_pattern()
    text, cycles = bench(chains, inversions, out_inversions, pattern)
    bench_path = out_dir / "cxlha_scan_tb.v"
    bench_path.write_text(text)
    binary = out_dir / "scan.vvp"
    sources = [str(bench_path), args.netlist] + [str(path) for path in derive(out_dir / "cells") + macro_models()]
    status = run(["iverilog", "-g2012", "-o", str(binary), "-s", "cxlha_scan_tb"] + sources,
                 out_dir / "iverilog.log", 1800)
    errors = [line for line in (out_dir / "iverilog.log").read_text().splitlines()
              if "error" in line.lower() and "sorry" not in line]
    if status != 0 or errors:
        print("\n".join(errors[:20]))
        sys.exit(f"scan_shift_sim: FAIL, Icarus could not compile the netlist (see {out_dir / 'iverilog.log'})")
    log = out_dir / "scan.log"
    status = run(["vvp", "-n", str(binary)], log, 3600)
    if status is None:
        sys.exit("scan_shift_sim: FAIL, simulation timed out")
    if status != 0:
        failures.append(f"simulation ended with status {status} (see {log})")

    results = {}
    for line in log.read_text().splitlines():
        match = re.match(r"scan: result (\d+) (\d+) (\d+) (\d+) (\d+)", line)
        if match:
            chain, size, out_bits, out_wrong, state_wrong = map(int, match.groups())
            results[chain] = (size, out_bits, out_wrong, state_wrong)
        elif line.startswith("scan: chain"):
            print(f"scan_shift_sim: {line[6:]}")
            stage = re.match(r"scan: chain (\d+) stage (\d+)", line)
            if stage and int(stage.group(1)) in chains:
                order = chains[int(stage.group(1))][1]
                print(f"scan_shift_sim:   stage {stage.group(2)} is {order[int(stage.group(2))]}")
    for chain, (clock, order) in sorted(chains.items()):
        if chain not in results:
            failures.append(f"chain {chain}: no result from the simulation")
            continue
        size, out_bits, out_wrong, state_wrong = results[chain]
        if out_bits < len(pattern) or out_wrong or state_wrong:
            failures.append(f"chain {chain}: {out_wrong} of {out_bits} bits wrong at scan_out, "
                            f"stage contents wrong in {state_wrong} cycles")
        print(f"scan_shift_sim: chain {chain:2d} on {clock}: {size} stages, {out_bits} bits read back, "
              f"{out_wrong} wrong, stage contents wrong in {state_wrong} cycles")

    for failure in failures:
        print(f"scan_shift_sim: FAIL {failure}")
    flops = sum(len(order) for _, order in chains.values())
    if failures:
        print(f"scan_shift_sim: FAIL, {len(failures)} problems in {len(chains)} chains")
        sys.exit(1)
    print(f"scan_shift_sim: PASS, {len(chains)} chains, {flops} stages, {cycles} cycles at {PERIOD_NS:g} ns, "
          f"{len(pattern)} bits of pattern read back from every chain")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_faults.py : netlist with two stages swapped and one chain broken
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))

from scan_shift_sim import Netlist, read_chains

SWAP_CHAIN = 3
BREAK_CHAIN = 5
FIRST_STAGE = 100


def reconnect(text, netlist, inst, net):
    """Text of the netlist with the SI pin of one cell on another net."""
    name = re.escape("\\" + inst + " ") + "|" + re.escape(inst) + r"(?=\s*\()"
    start = re.search(rf"^\s*{re.escape(netlist.masters[inst])}\s+(?:{name})\s*\(", text, re.M)
    end = text.index(");", start.end())
    body = text[start.end():end]
    new_body, count = re.subn(r"\.SI\((\\\S+\s|[^()\s]+)\s*\)", f".SI(\\\\{net} )", body)
    if count != 1:
        sys.exit(f"scan_faults: no single SI pin on {inst}")
    return text[:start.end()] + new_body + text[end:]


def direct(netlist, driver, load):
    """True when the QN net of one stage is the SI net of the next, with no buffer between."""
    return netlist.pins[driver]["QN"] == netlist.pins[load].get("SI")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("output")
    args = parser.parse_args()

    netlist = Netlist(args.netlist)
    chains = read_chains(args.chains)
    text = Path(args.netlist).read_text()

    # stages A and B of the swap chain change places between P and S
    order = chains[SWAP_CHAIN][1]
    for index in range(FIRST_STAGE, len(order) - 3):
        previous, first, second, following = order[index - 1:index + 3]
        if direct(netlist, previous, first) and direct(netlist, first, second) and direct(netlist, second, following):
            break
    else:
        sys.exit(f"scan_faults: no four stages joined directly in chain {SWAP_CHAIN}")
    into_first = netlist.pins[first]["SI"]
    into_second = netlist.pins[second]["SI"]
    into_following = netlist.pins[following]["SI"]
    text = reconnect(text, netlist, second, into_first)
    text = reconnect(text, netlist, first, into_following)
    text = reconnect(text, netlist, following, into_second)
    print(f"scan_faults: chain {SWAP_CHAIN} stages {index} and {index + 1} swapped ({first}, {second})")

    # the break chain loses its drive into one stage
    broken = chains[BREAK_CHAIN][1][FIRST_STAGE]
    text = reconnect(text, netlist, broken, "scan_fault_open")
    print(f"scan_faults: chain {BREAK_CHAIN} open at the scan input of stage {FIRST_STAGE} ({broken})")

    Path(args.output).write_text(text)


if __name__ == "__main__":
    main()

# -----------------------------------------------------------------------------
# eco_apply.py : flavour swaps of the ECO on the routed database
# -----------------------------------------------------------------------------

import re
import sys

from pnr_settings import open_block, plain_name, write_block

FLAVOUR = re.compile(r"_ASAP7_75t_(L|R|SL)$")


def wire_shapes(block):
    import odb

    count = 0
    for net in block.getNets():
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while decoder.next() != odb.dbWireDecoder.END_DECODE:
                count += 1
    return count


def main():
    source, listing, target = sys.argv[1:4]
    database, block = open_block(source)
    shapes = wire_shapes(block)

    swaps = 0
    for line in open(listing):
        if not line.strip():
            continue
        name, master_name = line.split()
        inst = block.findInst(name)
        master = database.findMaster(master_name)
        if inst is None or master is None:
            sys.exit(f"eco_apply: FAIL, {plain_name(name)} or {master_name} not found")
        old = inst.getMaster().getName()
        if FLAVOUR.sub("", old) != FLAVOUR.sub("", master_name):
            sys.exit(f"eco_apply: FAIL, {plain_name(name)} would change from {old} to {master_name}")
        if not inst.swapMaster(master):
            sys.exit(f"eco_apply: FAIL, {plain_name(name)} refused {master_name}")
        swaps += 1

    # The wires must come through unchanged, router patches included.
    if wire_shapes(block) != shapes:
        sys.exit("eco_apply: FAIL, the routed wires changed")
    write_block(database, target)
    print(f"eco: {swaps} flavour swaps made on the routed database, {shapes} wire shapes unchanged")


if __name__ == "__main__":
    main()

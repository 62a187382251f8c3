# -----------------------------------------------------------------------------
# eco_apply.py
# Threshold swaps applied to the routed database
# -----------------------------------------------------------------------------

import sys

import odb


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: eco_apply.py ROUTED_ODB SWAPS OUTPUT_ODB")
    routed, swaps, output = sys.argv[1:]
    db = odb.dbDatabase.create()
    odb.read_db(db, routed)
    block = db.getChip().getBlock()

    unwired_before = sum(1 for net in block.getNets() if is_signal(net) and net.getWire() is None)

    count = 0
    with open(swaps) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if len(words) != 3:
                sys.exit(f"eco_apply.py: cannot read {line.strip()!r}")
            name, old_name, new_name = words
            inst = block.findInst(name)
            if inst is None:
                sys.exit(f"eco_apply.py: no instance {name}")
            if inst.getMaster().getName() != old_name:
                sys.exit(f"eco_apply.py: {name} is {inst.getMaster().getName()}, not {old_name}")
            master = db.findMaster(new_name)
            if master is None:
                sys.exit(f"eco_apply.py: no master {new_name}")
            old = inst.getMaster()
            if (master.getWidth(), master.getHeight()) != (old.getWidth(), old.getHeight()):
                sys.exit(f"eco_apply.py: {old_name} and {new_name} differ in size")
            if not inst.swapMaster(master):
                sys.exit(f"eco_apply.py: swap of {name} to {new_name} failed")
            count += 1

    # Every wire must survive the swaps
    unwired_after = sum(1 for net in block.getNets() if is_signal(net) and net.getWire() is None)
    if unwired_after != unwired_before:
        sys.exit(f"eco_apply.py: {unwired_after - unwired_before} nets lost their wires")
    odb.write_db(db, output)
    print(f"applied {count} threshold swaps, {unwired_after} signal nets without wires before and after")


def is_signal(net):
    return net.getSigType() not in ("POWER", "GROUND") and not net.isSpecial() \
        and len(net.getITerms()) + len(net.getBTerms()) > 1


main()

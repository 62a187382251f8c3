# -----------------------------------------------------------------------------
# cell_census.py
# Standard-cell area of a layout by kind of cell
# -----------------------------------------------------------------------------

import collections
import re
import sys

import odb

# Kinds by instance and master name, as the flow's stages name their cells
REPAIR_PREFIXES = ("rebuffer", "split", "wire", "max_cap", "max_length", "load_slew",
                   "input", "output", "place", "gate_", "buffer", "fanout")


def kind_of(name, master):
    if master.startswith("TAPCELL"):
        return "tap"
    if re.match(r"(hold|.*_hold)", name):
        return "hold"
    if name.startswith(("clkbuf", "clkload", "clk_")) or "clkbuf" in name:
        return "clock"
    if name.startswith(REPAIR_PREFIXES):
        return "repair:" + re.sub(r"\d+$", "", name)
    if master.startswith(("SDF", "DFF", "ICG", "DLL")):
        return "flop/icg"
    return "logic"


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: openroad -python scripts/cell_census.py DATABASE.odb")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = block.getDefUnits()
    cells = collections.Counter()
    area = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.getName().startswith(("FILLER", "DECAP")):
            continue
        kind = kind_of(inst.getName(), master.getName())
        cells[kind] += 1
        area[kind] += master.getWidth() * master.getHeight() / dbu / dbu
    print(f"{'kind':30s} {'cells':>8s} {'um2':>10s}")
    for kind, value in sorted(area.items(), key=lambda item: -item[1]):
        print(f"{kind:30s} {cells[kind]:8d} {value:10.1f}")
    total = sum(area.values())
    print(f"{'all standard cells':30s} {sum(cells.values()):8d} {total:10.1f}")
    print(f"{'without taps':30s} {sum(cells.values()) - cells['tap']:8d} {total - area['tap']:10.1f}")


if __name__ == "__main__":
    main()

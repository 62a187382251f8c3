# -----------------------------------------------------------------------------
# spoil_layout.py
# Faulty database copies for the layout check
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import odb

sys.path.insert(0, "scripts")
import flow_settings


def move_pin(block):
    """Swap the places of two neighbouring ports on the south edge."""
    first = block.findBTerm("desc_data[0]").getBPins()[0]
    second = block.findBTerm("desc_data[1]").getBPins()[0]
    first_box = first.getBoxes()[0]
    second_box = second.getBoxes()[0]
    shift = second_box.xMin() - first_box.xMin()
    for pin, delta in ((first, shift), (second, -shift)):
        box = pin.getBoxes()[0]
        layer = box.getTechLayer()
        rect = odb.Rect(box.xMin() + delta, box.yMin(), box.xMax() + delta, box.yMax())
        odb.dbBox.destroy(box)
        odb.dbBox.create(pin, layer, rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def flip_macro(block):
    """Mirror the east estimate SRAM in place, so that its pins face the core edge."""
    inst = block.findInst("u_est_mem_1.u_macro")
    left = inst.getBBox().xMin()
    inst.setPlacementStatus("PLACED")
    inst.setOrient("MY")
    x, y = inst.getLocation()
    inst.setLocation(x + left - inst.getBBox().xMin(), y)
    inst.setPlacementStatus("FIRM")


def drop_supply(block):
    """Take one SRAM's VDD pin off its net."""
    block.findInst("u_est_mem_1.u_macro").findITerm("VDD").disconnect()


def swap_slvt(block):
    """Move cells to their SLVT masters until the share is one cell over the limit."""
    limit = flow_settings.number(flow_settings.read(), "slvt_max_pct")
    cells = [inst for inst in block.getInsts() if inst.isPlaced() and not inst.getMaster().isBlock()
             and not re.match(r"^(FILLER|DECAP)", inst.getMaster().getName())]
    slvt = sum(1 for inst in cells if inst.getMaster().getName().endswith("_SL"))
    needed = int(limit * len(cells) / 100) + 1 - slvt
    db = block.getDb()
    for inst in cells:
        if needed <= 0:
            break
        match = re.match(r"^(.*_ASAP7_75t_)(L|R)$", inst.getMaster().getName())
        master = db.findMaster(match.group(1) + "SL") if match else None
        if master is not None and inst.swapMaster(master):
            needed -= 1
    if needed > 0:
        raise RuntimeError(f"{needed} cells short of the SLVT limit")


def signal_point(block):
    """The net of desc_data[0] and a point 2 um north of its pin."""
    bterm = block.findBTerm("desc_data[0]")
    box = bterm.getBPins()[0].getBoxes()[0]
    dbu = block.getDefUnits()
    return bterm.getNet(), (box.xMin() + box.xMax()) // 2, box.yMax() + 2 * dbu


def wire_encoder(net):
    encoder = odb.dbWireEncoder()
    if net.getWire() is None:
        encoder.begin(odb.dbWire.create(net))
    else:
        encoder.append(net.getWire())
    return encoder


def wire_on_m8(block):
    """Add a 4 um M8 segment to the wire of one signal net."""
    net, x, y = signal_point(block)
    encoder = wire_encoder(net)
    encoder.newPath(block.getDb().getTech().findLayer("M8"), "ROUTED")
    encoder.addPoint(x, y)
    encoder.addPoint(x + 4 * block.getDefUnits(), y)
    encoder.end()


def via_to_m8(block):
    """Add a single M7 to M8 via to the wire of one signal net."""
    tech = block.getDb().getTech()
    via = next(via for via in tech.getVias()
               if via.getBottomLayer().getName() == "M7" and via.getTopLayer().getName() == "M8")
    net, x, y = signal_point(block)
    encoder = wire_encoder(net)
    encoder.newPath(tech.findLayer("M7"), "ROUTED")
    encoder.addPoint(x, y)
    encoder.addTechVia(via)
    encoder.end()


def strap_on_m9(block):
    """Give one signal net a special wire on M9."""
    net, x, y = signal_point(block)
    dbu = block.getDefUnits()
    swire = odb.dbSWire.create(net, "ROUTED")
    odb.dbSBox.create(swire, block.getDb().getTech().findLayer("M9"), x, y, x + 4 * dbu, y + dbu, "STRIPE")


def strip_wires(block):
    """Remove the routed wire of every signal net."""
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND") and net.getWire() is not None:
            odb.dbWire.destroy(net.getWire())


def decap_in_halo(block):
    """Place one decap cell against the east side of a pilot SRAM."""
    macro = block.findInst("u_pilot_mem_1.u_macro").getBBox()
    master = block.getDb().findMaster("DECAPx1_ASAP7_75t_R")
    inst = odb.dbInst.create(block, master, "spoiled_decap")
    inst.setLocation(macro.xMax() + block.getDefUnits() // 2, macro.yMin() + 10 * block.getDefUnits())
    inst.setPlacementStatus("PLACED")


def main():
    faults = {"pin": move_pin, "macro": flip_macro, "supply": drop_supply, "slvt": swap_slvt,
              "wire": wire_on_m8, "via": via_to_m8, "strap": strap_on_m9, "unrouted": strip_wires,
              "halo": decap_in_halo}
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(faults))
    parser.add_argument("input")
    parser.add_argument("output")
    args = parser.parse_args()
    if not os.path.isfile(args.input):
        raise FileNotFoundError(f"no database {args.input}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.input)
    block = db.getChip().getBlock()
    faults[args.fault](block)
    odb.write_db(db, args.output)
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"spoil_layout: {error!r}")
        status = 2
    sys.stdout.flush()
    os._exit(status)

# -----------------------------------------------------------------------------
# check_layout.py
# Floorplan, scan and layer checks on placed or routed layouts
# -----------------------------------------------------------------------------

import argparse
import collections
import os
import re
import sys

import odb

sys.path.insert(0, "scripts")
import flow_settings


class Check:
    def __init__(self, pending):
        self.failures = 0
        self.open = 0
        self.skipped = 0
        self.pending = pending

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name:12s} {detail}")
        if not passed:
            self.failures += 1
            if name in self.pending:
                self.open += 1
                print(f"      {'':12s} pending: {self.pending[name]}")

    def not_applicable(self, name, detail):
        print(f"N/A   {name:12s} {detail}")
        self.skipped += 1


# Own rows of tb/pending have a key without a colon
def read_pending(path):
    pending = {}
    if not os.path.exists(path):
        return pending
    for line in open(path):
        words = line.split(None, 1)
        if words and not words[0].startswith("#") and ":" not in words[0]:
            pending[words[0]] = words[1].strip() if len(words) > 1 else ""
    return pending


def microns(value, dbu):
    return value / dbu


def overlaps(box, other):
    return box.xMin() < other.xMax() and other.xMin() < box.xMax() and \
        box.yMin() < other.yMax() and other.yMin() < box.yMax()


def filler_kind(master):
    """Return "decap" or "fill" for the row cells that carry no logic, else None."""
    if master.getName().startswith("DECAP"):
        return "decap"
    if master.getName().startswith("FILLER") or master.getType() == "CORE_SPACER":
        return "fill"
    return None


# -----------------------------------------------------------------------------
# Utilization and outline
# -----------------------------------------------------------------------------

def check_utilization(check, block, settings):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    area = 0
    cells = 0
    unplaced = 0
    left_out = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        kind = filler_kind(master)
        if kind:
            left_out[kind] += 1
            continue
        if not inst.isPlaced():
            unplaced += 1
            continue
        area += master.getWidth() * master.getHeight()
        cells += 1
    percent = 100.0 * area / core_area
    limit = flow_settings.number(settings, "utilization_max_pct")
    dbu = block.getDefUnits()
    check.result("utilization", percent <= limit and unplaced == 0,
                 f"{percent:.2f}% of {core_area / dbu / dbu:.1f} um2 ({cells} cells and macros, "
                 f"{unplaced} unplaced, {left_out['fill']} fill and {left_out['decap']} decap left out), "
                 f"limit {limit}%")


def check_outline(check, block, settings):
    dbu = block.getDefUnits()
    die = block.getDieArea()
    core = block.getCoreArea()
    target = flow_settings.number(settings, "outline_aspect")
    tolerance = flow_settings.number(settings, "aspect_tolerance")
    for name, box in (("die", die), ("core", core)):
        aspect = box.dx() / box.dy()
        check.result("outline", abs(aspect / target - 1) <= tolerance,
                     f"{name} {microns(box.dx(), dbu):.3f} x {microns(box.dy(), dbu):.3f} um, "
                     f"aspect {aspect:.4f} against {target} within {tolerance:.0%}")


# -----------------------------------------------------------------------------
# Threshold voltage
# -----------------------------------------------------------------------------

def check_slvt(check, block, settings):
    counts = collections.Counter()
    unknown = collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or filler_kind(master) or not inst.isPlaced():
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master.getName())
        if match:
            counts[match.group(1)] += 1
        else:
            unknown[master.getName()] += 1
    cells = sum(counts.values()) + sum(unknown.values())
    percent = 100.0 * counts["SL"] / cells if cells else 0.0
    limit = flow_settings.number(settings, "slvt_max_pct")
    allowed = int(limit * cells / 100)
    check.result("slvt", cells > 0 and not unknown and counts["SL"] <= allowed,
                 f"{percent:.2f}% SLVT, {counts['SL']} of {cells} cells (L {counts['L']}, R {counts['R']}, "
                 f"{sum(unknown.values())} of no flavour), limit {limit}% or {allowed} cells"
                 + (f", such as {sorted(unknown)[0]}" if unknown else ""))


# -----------------------------------------------------------------------------
# Macros and keep-outs
# -----------------------------------------------------------------------------

def check_macros(check, block, settings):
    dbu = block.getDefUnits()
    core = block.getCoreArea()
    grid = block.getDb().getTech().getManufacturingGrid()
    pitch = round(flow_settings.number(settings, "macro_grid") * dbu)
    master_name = settings["macro_master"]
    found = {inst.getName(): inst for inst in block.getInsts() if inst.getMaster().getName() == master_name}
    groups = (("pilot", flow_settings.words(settings, "pilot_macros"), flow_settings.words(settings, "pilot_region")),
              ("estimate", flow_settings.words(settings, "estimate_macros"), flow_settings.words(settings, "estimate_region")))
    planned = [name for _, names, _ in groups for name in names]
    check.result("macros", sorted(found) == sorted(planned),
                 f"{len(found)} {master_name} instances, planned {len(planned)}")

    for group, names, region in groups:
        low = core.xMin() + float(region[0]) * dbu
        high = core.xMin() + float(region[1]) * dbu
        for position, name in enumerate(names):
            inst = found.get(name)
            if inst is None:
                check.result("macros", False, f"{name} is missing")
                continue
            box = inst.getBBox()
            orient = "MY" if position % 2 == 0 else "R0"
            problems = []
            if inst.getOrient() != orient:
                problems.append(f"orientation {inst.getOrient()}, planned {orient}")
            if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
                problems.append(f"status {inst.getPlacementStatus()}")
            if box.xMin() < low or box.xMax() > high:
                problems.append(f"x {microns(box.xMin() - core.xMin(), dbu):.3f} to "
                                f"{microns(box.xMax() - core.xMin(), dbu):.3f} um outside the {group} region")
            if not 0 <= core.yMax() - box.yMax() < pitch:
                problems.append("not flush with the north edge")
            if box.xMin() % grid or box.yMin() % grid:
                problems.append("off the manufacturing grid")
            if box.yMin() % pitch:
                problems.append("pins off the M4 tracks")
            if box.xMin() < core.xMin() or box.xMax() > core.xMax() or box.yMin() < core.yMin():
                problems.append("outside the core")
            if not inst.getMaster().isBlock():
                problems.append("master is no block")
            check.result("macros", not problems,
                         f"{name} {inst.getOrient()} at ({microns(box.xMin(), dbu):.3f}, "
                         f"{microns(box.yMin(), dbu):.3f}) {'; '.join(problems)}")
        if group == "pilot" and names and names[0] in found:
            west = found[names[0]].getBBox()
            check.result("macros", west.xMin() == core.xMin(), f"{names[0]} flush with the west edge")
        # The estimate pair follows the pilot pairs in one row
        if group == "estimate" and names and names[0] in found:
            pilot_last = flow_settings.words(settings, "pilot_macros")[-1]
            if pilot_last in found:
                gap = found[names[0]].getBBox().xMin() - found[pilot_last].getBBox().xMax()
                check.result("macros", gap == 0, f"{names[0]} abuts {pilot_last}, "
                             f"{microns(gap, dbu):.3f} um apart")
            else:
                check.result("macros", False, f"{pilot_last} is missing, so the row cannot be checked")

    boxes = [(name, inst.getBBox()) for name, inst in found.items()]
    clashes = [(a, b) for i, (a, box) in enumerate(boxes) for b, other in boxes[i + 1:] if overlaps(box, other)]
    check.result("macros", not clashes, f"{len(clashes)} overlapping macro pairs")

    # Keep-outs: no standard cell and no row within the halo around a macro.
    # Fill and decap count as intruders. They sit only on rows, so one in
    # the halo means a row reaches into it, which the halo exists to stop.
    halo_x, halo_y = (round(float(value) * dbu) for value in flow_settings.words(settings, "macro_row_halo"))
    keepouts = [odb.Rect(box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y)
                for _, box in boxes]
    intruders = [inst for inst in block.getInsts()
                 if not inst.getMaster().isBlock() and inst.isPlaced()
                 and any(overlaps(inst.getBBox(), keepout) for keepout in keepouts)]
    fillers = sum(1 for inst in intruders if filler_kind(inst.getMaster()))
    rows = [row.getName() for row in block.getRows() if any(overlaps(row.getBBox(), keepout) for keepout in keepouts)]
    check.result("keep-out", not intruders and not rows,
                 f"halo {microns(halo_x, dbu)} x {microns(halo_y, dbu)} um: {len(intruders)} cells "
                 f"({fillers} of them fill or decap) and {len(rows)} rows inside"
                 + (f", such as {intruders[0].getName()}" if intruders else ""))

    if settings["channel_soft_blockage"] == "1":
        soft = [blockage.getBBox() for blockage in block.getBlockages() if blockage.isSoft()]
        for group, names, _ in groups:
            for first, second in zip(names[0::2], names[1::2]):
                if first not in found or second not in found:
                    continue
                west = found[first].getBBox()
                east = found[second].getBBox()
                channel = odb.Rect(west.xMax(), west.yMin(), east.xMin(), west.yMax())
                covered = any(box.xMin() <= channel.xMin() and box.xMax() >= channel.xMax()
                              and box.yMin() <= channel.yMin() and box.yMax() >= channel.yMax() for box in soft)
                width = microns(channel.dx(), dbu)
                planned_width = flow_settings.number(settings, "macro_channel")
                check.result("keep-out", covered and abs(width - planned_width) < 0.001,
                             f"channel {first} to {second}: {width:.3f} um, planned {planned_width}, "
                             f"{'soft blockage' if covered else 'no soft blockage'}")


# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

def expand(block, names):
    ports = []
    for name in names:
        if block.findBTerm(name) is not None:
            ports.append(name)
            continue
        bits = sorted(int(match.group(1)) for bterm in block.getBTerms()
                      for match in [re.match(rf"^{re.escape(name)}\[(\d+)\]$", bterm.getName())] if match)
        if not bits:
            raise flow_settings.SettingsError(f"no port or bus named {name}")
        ports += [f"{name}[{bit}]" for bit in bits]
    return ports


def check_pins(check, block, settings):
    dbu = block.getDefUnits()
    tech = block.getDb().getTech()
    die = block.getDieArea()
    low, high = (tech.findLayer(name).getRoutingLevel() for name in flow_settings.words(settings, "signal_layers"))
    placed = set()
    for edge in ("south", "west"):
        ports = expand(block, flow_settings.words(settings, f"pins_{edge}"))
        planned = int(settings[f"pin_count_{edge}"])
        layer_name = settings[f"pin_layer_{edge}"]
        problems = []
        positions = []
        for port in ports:
            bterm = block.findBTerm(port)
            pins = bterm.getBPins()
            if len(pins) != 1 or not pins[0].getBoxes():
                problems.append(f"{port} has {len(pins)} pins")
                continue
            box = pins[0].getBoxes()[0]
            layer = box.getTechLayer()
            if layer.getName() != layer_name or not low <= layer.getRoutingLevel() <= high:
                problems.append(f"{port} on {layer.getName()}")
            if edge == "south":
                on_edge = box.yMin() == die.yMin()
                position = (box.xMin() + box.xMax()) // 2
                tracks = block.findTrackGrid(layer).getGridX()
            else:
                on_edge = box.xMin() == die.xMin()
                position = (box.yMin() + box.yMax()) // 2
                tracks = block.findTrackGrid(layer).getGridY()
            if not on_edge:
                problems.append(f"{port} is off the {edge} edge")
            if position not in tracks:
                problems.append(f"{port} is off track")
            positions.append(position)
            placed.add(port)
        disorder = sum(1 for a, b in zip(positions, positions[1:]) if b <= a)
        if disorder:
            problems.append(f"{disorder} ports out of order")
        if len(ports) != planned:
            problems.append(f"{len(ports)} ports, planned {planned}")
        span = f"{microns(min(positions), dbu):.3f} to {microns(max(positions), dbu):.3f} um" if positions else "none"
        check.result("pins", not problems,
                     f"{edge}: {len(ports)} ports on {layer_name}, {span} " + "; ".join(problems[:5]))
    others = [bterm.getName() for bterm in block.getBTerms()
              if bterm.getSigType() not in ("POWER", "GROUND") and bterm.getName() not in placed]
    check.result("pins", not others, f"{len(others)} signal ports outside the pin order" +
                 (f", such as {others[0]}" if others else ""))


# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

def is_repeater(master):
    return re.match(r"^(BUF|HB)", master.getName()) is not None


def is_inverter(master):
    return re.match(r"^(INV|CKINV)", master.getName()) is not None


def followers(net, pin):
    """Instances whose given input pin a net reaches, through buffers."""
    found = []
    pending = [net]
    seen = set()
    while pending:
        current = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_repeater(inst.getMaster()):
                pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
            elif iterm.getMTerm().getName() == pin:
                found.append(inst)
    return found, seen


def clock_of(block, ports):
    """Map each scan flop to the clock port that reaches its CLK pin."""
    clocks = {}
    for port in ports:
        pending = [block.findBTerm(port).getNet()]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net.getId() in seen:
                continue
            seen.add(net.getId())
            for iterm in net.getITerms():
                if not iterm.isInputSignal():
                    continue
                inst = iterm.getInst()
                name = inst.getMaster().getName()
                pin = iterm.getMTerm().getName()
                if name.startswith("SDF") and pin == "CLK":
                    clocks[inst.getName()] = port
                elif name.startswith("ICG") and pin == "CLK":
                    pending.append(inst.findITerm("GCLK").getNet())
                elif is_repeater(inst.getMaster()) or is_inverter(inst.getMaster()):
                    pending += [out.getNet() for out in inst.getITerms() if out.isOutputSignal()]
    return clocks


def check_scan(check, block, settings):
    core_clock = settings["core_clock"]
    apb_clock = settings["apb_clock"]
    core_count = int(settings["scan_chains_core"])
    apb_count = int(settings["scan_chains_apb"])
    stage = "|".join(re.escape(name) for name in flow_settings.words(settings, "sync_first_stage"))
    first_stage = re.compile(rf"(^|\.)({stage})(\\?\[\d+\\?\])?_reg$")
    flops = {inst.getName() for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")}
    plain = [inst.getName() for inst in block.getInsts() if re.match(r"^(DFF|DHL|DLL)", inst.getMaster().getName())]
    check.result("scan", not plain and bool(flops),
                 f"{len(flops)} scan flops, {len(plain)} flops without scan" + (f", such as {plain[0]}" if plain else ""))
    clocks = clock_of(block, [core_clock, apb_clock])

    chained = set()
    lengths = {core_clock: [], apb_clock: []}
    for index in range(core_count + apb_count):
        expected = core_clock if index < core_count else apb_clock
        source = block.findBTerm(f"scan_in[{index}]")
        sink = block.findBTerm(f"scan_out[{index}]")
        if source is None or sink is None or source.getNet() is None or sink.getNet() is None:
            check.result("scan", False, f"chain {index}: scan_in or scan_out is missing or unconnected")
            continue
        net = source.getNet()
        chain = []
        ending = None
        problems = []
        while True:
            following, seen = followers(net, "SI")
            if sink.getNet().getId() in seen:
                ending = "port"
            if len(following) > 1:
                problems.append(f"fans out to {len(following)} flops")
                break
            if not following:
                break
            inst = following[0]
            if inst.getName() in chained or inst.getName() in chain:
                problems.append(f"{inst.getName()} is reached twice")
                break
            chain.append(inst.getName())
            net = inst.findITerm("QN").getNet()
        if ending != "port":
            problems.append("does not reach its scan_out")
        if not chain:
            problems.append("is empty")
        else:
            wrong = [name for name in chain if clocks.get(name) != expected]
            if wrong:
                problems.append(f"{len(wrong)} flops not on {expected}, such as {wrong[0]}")
            if first_stage.search(chain[-1]):
                problems.append(f"ends on a synchronizer first stage {chain[-1]}")
            lengths[expected].append(len(chain))
        chained.update(chain)
        check.result("scan", not problems, f"chain {index:2d} on {expected:5s} {len(chain):6d} flops "
                     + "; ".join(problems))

    loose = flops - chained
    check.result("scan", not loose, f"{len(loose)} scan flops on no chain" + (f", such as {sorted(loose)[0]}" if loose else ""))
    core_lengths = lengths[core_clock]
    balanced = len(core_lengths) == core_count and max(core_lengths) - min(core_lengths) <= 1
    check.result("scan", balanced and len(lengths[apb_clock]) == apb_count,
                 f"{len(core_lengths)} chains on {core_clock} "
                 f"({min(core_lengths, default=0)} to {max(core_lengths, default=0)} flops), "
                 f"{len(lengths[apb_clock])} on {apb_clock}")


# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

def upper_layer(shape, via):
    """The layer of a wire shape or the upper layer of a via, None if unknown."""
    if shape.isVia():
        return via.getTopLayer() if via is not None else None
    return shape.getTechLayer()


def check_layers(check, block, settings, routed):
    tech = block.getDb().getTech()
    low, high = (tech.findLayer(name) for name in flow_settings.words(settings, "signal_layers"))
    supply = [tech.findLayer(name) for name in flow_settings.words(settings, "supply_layers")]
    top = high.getRoutingLevel()
    check.result("layers", (low.getName(), high.getName()) == ("M2", "M7")
                 and [layer.getName() for layer in supply] == ["M8", "M9"],
                 f"settings: signals {low.getName()} to {high.getName()}, "
                 f"supply only {' '.join(layer.getName() for layer in supply)}")
    minimum = block.getMinRoutingLayer()
    maximum = block.getMaxRoutingLayer()
    check.result("layers", (minimum, maximum) == (low.getRoutingLevel(), top),
                 f"database routing levels {minimum} to {maximum}")
    clock_maximum = block.getMaxLayerForClock()
    check.result("layers", 0 < clock_maximum <= top,
                 f"database clock routing up to level {clock_maximum}")

    # Global route guides
    signal_nets = [net for net in block.getNets() if net.getSigType() not in ("POWER", "GROUND")]
    guides = 0
    high_guides = []
    for net in signal_nets:
        for guide in net.getGuides():
            guides += 1
            if guide.getLayer().getRoutingLevel() > top:
                high_guides.append(net.getName())
    if guides:
        check.result("layers", not high_guides,
                     f"{guides} route guides, {len(high_guides)} above {high.getName()}"
                     + (f", such as on {high_guides[0]}" if high_guides else ""))
    else:
        check.not_applicable("layers", "no route guides at this stage")

    # Routed signal wires. Only the upper bound is held, because pin access
    # uses M1, below the router's own range.
    wired = 0
    segments = 0
    vias = 0
    highest = 0
    high_wires = collections.Counter()
    for net in signal_nets:
        wire = net.getWire()
        if wire is None:
            continue
        wired += 1
        paths = odb.dbWirePathItr()
        paths.begin(wire)
        path = odb.dbWirePath()
        step = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(step):
                shape = step.shape
                if shape.isVia():
                    vias += 1
                else:
                    segments += 1
                layer = upper_layer(shape, shape.getTechVia() or shape.getVia())
                level = layer.getRoutingLevel() if layer is not None else None
                if level is None or level > top:
                    high_wires[net.getName()] += 1
                else:
                    highest = max(highest, level)
    if wired:
        above = sum(high_wires.values())
        check.result("layers", not high_wires,
                     f"{wired} of {len(signal_nets)} signal nets routed, {segments} segments and {vias} vias, "
                     f"highest level {highest}, {above} shapes above {high.getName()}"
                     + (f", such as on {sorted(high_wires)[0]}" if high_wires else ""))
    elif routed:
        check.result("layers", False, f"no routed wires on {len(signal_nets)} signal nets, and --routed asks for them")
    else:
        check.not_applicable("layers", f"no routed wires on {len(signal_nets)} signal nets at this stage")

    # Special wires above the signal layers belong to VDD and VSS only
    supply_shapes = collections.Counter()
    strays = collections.Counter()
    for net in block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = upper_layer(box, box.getTechVia() or box.getBlockVia())
                if layer is not None and layer.getRoutingLevel() <= top:
                    continue
                if net.getName() not in ("VDD", "VSS") or net.getSigType() not in ("POWER", "GROUND"):
                    strays[net.getName()] += 1
                elif not box.isVia():
                    supply_shapes[(layer.getName(), net.getName())] += 1
    counts = [(layer.getName(), name, supply_shapes[(layer.getName(), name)])
              for layer in supply for name in ("VDD", "VSS")]
    check.result("layers", not strays and all(count for _, _, count in counts),
                 ", ".join(f"{name} {count} on {layer}" for layer, name, count in counts)
                 + f", {sum(strays.values())} special shapes of other nets above {high.getName()}"
                 + (f", such as on {sorted(strays)[0]}" if strays else ""))


# -----------------------------------------------------------------------------
# Supply connections
# -----------------------------------------------------------------------------

def check_supplies(check, block, settings):
    loose = []
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            kind = iterm.getMTerm().getSigType()
            if kind not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            wanted = "VDD" if kind == "POWER" else "VSS"
            if net is None or net.getName() != wanted:
                loose.append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    check.result("supply", not loose, f"{len(loose)} supply pins off VDD and VSS" +
                 (f", such as {loose[0]}" if loose else ""))
    layer = settings["supply_pin_layer"]
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        pins = [box for bterm in (net.getBTerms() if net else []) for pin in bterm.getBPins()
                for box in pin.getBoxes() if box.getTechLayer().getName() == layer]
        check.result("supply", net is not None and net.isSpecial() and len(pins) > 0,
                     f"{name}: {len(pins)} block pins on {layer}")


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--pending", default="tb/pending")
    parser.add_argument("--routed", action="store_true", help="fail when no signal net carries a routed wire")
    args = parser.parse_args()

    settings = flow_settings.read(args.settings)
    if not os.path.isfile(args.database):
        raise FileNotFoundError(f"no database {args.database}")
    db = odb.dbDatabase.create()
    odb.read_db(db, args.database)
    block = db.getChip().getBlock()
    check = Check(read_pending(args.pending))
    print(f"layout checks of {args.database}")
    check_utilization(check, block, settings)
    check_outline(check, block, settings)
    check_slvt(check, block, settings)
    check_macros(check, block, settings)
    check_pins(check, block, settings)
    check_scan(check, block, settings)
    check_layers(check, block, settings, args.routed)
    check_supplies(check, block, settings)
    skipped = f", {check.skipped} not applicable" if check.skipped else ""
    if check.failures and check.failures == check.open:
        print(f"LAYOUT OPEN ({check.failures} failed, each listed in {args.pending}{skipped})")
        return 0
    print(f"LAYOUT {'FAIL' if check.failures else 'PASS'} ({check.failures} failed{skipped})")
    return 1 if check.failures else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"LAYOUT FAIL (the check could not run: {error!r})")
        status = 2
    sys.stdout.flush()
    os._exit(status)

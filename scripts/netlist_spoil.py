# -----------------------------------------------------------------------------
# netlist_spoil.py
# Faulty netlist copies for the scan and X checks
# -----------------------------------------------------------------------------

import argparse
import re
import sys

sys.path.insert(0, "scripts")
import netlist_sim


def net_text(net):
    # An escaped name ends at white space
    return net + " " if net.startswith("\\") else net


def connect(netlist, name, pin, net):
    """An edit that puts one pin of an instance on another net, or opens it."""
    start, end = netlist.instances[name][2]
    statement = netlist.text[start:end]
    pattern = re.compile(rf"\.{pin}\([^()]*\)")
    if len(pattern.findall(statement)) != 1:
        raise netlist_sim.CannotRun(f"{name} has no single pin {pin}")
    return start, end, pattern.sub(lambda match: f".{pin}({net_text(net)})", statement)


def apply(text, edits):
    for start, end, replacement in sorted(edits, reverse=True):
        text = text[:start] + replacement + text[end:]
    return text


# -----------------------------------------------------------------------------
# Faults
# -----------------------------------------------------------------------------

def spoil_chains(netlist, skip, open_chain, invert):
    edits = []

    # One flop skipped
    flops, _ = netlist_sim.trace_chain(netlist, skip)
    middle = len(flops) // 2
    edits.append(connect(netlist, flops[middle + 1], "SI", netlist.pin(flops[middle], "SI")))
    print(f"chain {skip}: {flops[middle + 1]} takes the scan input of {flops[middle]}, which drops out")

    # One scan input open
    flops, _ = netlist_sim.trace_chain(netlist, open_chain)
    middle = len(flops) // 2
    edits.append(connect(netlist, flops[middle], "SI", ""))
    print(f"chain {open_chain}: the scan input of {flops[middle]} is open")

    # One link inverted
    flops, _ = netlist_sim.trace_chain(netlist, invert)
    middle = len(flops) // 2
    source = netlist.pin(flops[middle], "SI")
    edits.append(connect(netlist, flops[middle], "SI", "spoil_inverted"))
    header_end = netlist.text.index(";", netlist.text.index("module ")) + 1
    edits.append((header_end, header_end, "\n wire spoil_inverted;"))
    tail = netlist.text.rindex("endmodule")
    edits.append((tail, tail, f" INVx1_ASAP7_75t_R spoil_inverter (.A({net_text(source)}), .Y(spoil_inverted));\n"))
    print(f"chain {invert}: an inverter drives the scan input of {flops[middle]}")
    return edits


def spoil_output(netlist, port):
    if port not in netlist.drivers:
        raise netlist_sim.CannotRun(f"no cell drives port {port}")
    name, pin = netlist.drivers[port]
    print(f"{port}: pin {pin} of {name} is open")
    return [connect(netlist, name, pin, "")]


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    faults = parser.add_subparsers(dest="fault", required=True)
    chains = faults.add_parser("chains")
    chains.add_argument("netlist")
    chains.add_argument("output")
    chains.add_argument("--skip", type=int, default=3)
    chains.add_argument("--open", type=int, default=7)
    chains.add_argument("--invert", type=int, default=15)
    output = faults.add_parser("output")
    output.add_argument("netlist")
    output.add_argument("port")
    output.add_argument("output")
    args = parser.parse_args()

    try:
        modules = netlist_sim.kit_modules(netlist_sim.kit_files())
        netlist = netlist_sim.Netlist(args.netlist, modules)
        if args.fault == "chains":
            edits = spoil_chains(netlist, args.skip, args.open, args.invert)
        else:
            edits = spoil_output(netlist, args.port)
    except netlist_sim.CannotRun as error:
        print(f"SPOIL FAIL ({error})")
        return 1
    with open(args.output, "w") as handle:
        handle.write(apply(netlist.text, edits))
    return 0


if __name__ == "__main__":
    sys.exit(main())

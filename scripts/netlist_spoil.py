# -----------------------------------------------------------------------------
# netlist_spoil.py
# Faulty netlist copies for the netlist simulations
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
    edits += insert_inverter(netlist, flops[middle], "SI", "spoil_inverted")
    print(f"chain {invert}: an inverter drives the scan input of {flops[middle]}")
    return edits


def insert_inverter(netlist, name, pin, wire):
    source = netlist.pin(name, pin)
    if source is None:
        raise netlist_sim.CannotRun(f"pin {pin} of {name} is open")
    header_end = netlist.text.index(";", netlist.text.index("module ")) + 1
    tail = netlist.text.rindex("endmodule")
    return [connect(netlist, name, pin, wire),
            (header_end, header_end, f"\n wire {wire};"),
            (tail, tail, f" INVx1_ASAP7_75t_R {wire}_cell (.A({net_text(source)}), .Y({wire}));\n")]


def spoil_inputs(netlist, ports):
    """An inverter in front of the first data input of the cell nearest to
    each port, past its buffers and inverters."""
    edits = []
    for number, port in enumerate(ports):
        net = port
        while True:
            if net in netlist.assigns:
                net = netlist.assigns[net]
                continue
            if net not in netlist.drivers:
                raise netlist_sim.CannotRun(f"no cell drives net {net} on the way back from {port}")
            name, _ = netlist.drivers[net]
            master = netlist.master(name)
            if not netlist_sim.is_repeater(master):
                break
            net = netlist.pin(name, "A")
        pin = "D" if netlist_sim.is_sequential(master) else "A"
        edits += insert_inverter(netlist, name, pin, f"spoil_input_{number}")
        print(f"{port}: an inverter drives pin {pin} of {master} {name}")
    return edits


def spoil_registers(netlist, registers):
    """An inverter in front of the D input of each named register bit."""
    edits = []
    for number, register in enumerate(registers):
        found = [name for name in ("\\" + register + "_reg", register + "_reg") if name in netlist.instances]
        if not found or not netlist_sim.is_sequential(netlist.master(found[0])):
            raise netlist_sim.CannotRun(f"the netlist has no flop {register}_reg")
        edits += insert_inverter(netlist, found[0], "D", f"spoil_register_{number}")
        print(f"{register}: an inverter drives pin D of {netlist.master(found[0])} {found[0]}")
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
    inputs = faults.add_parser("inputs")
    inputs.add_argument("netlist")
    inputs.add_argument("output")
    inputs.add_argument("ports", nargs="+")
    registers = faults.add_parser("registers")
    registers.add_argument("netlist")
    registers.add_argument("output")
    registers.add_argument("registers", nargs="+")
    args = parser.parse_args()

    try:
        modules = netlist_sim.kit_modules(netlist_sim.kit_files())
        netlist = netlist_sim.Netlist(args.netlist, modules)
        if args.fault == "chains":
            edits = spoil_chains(netlist, args.skip, args.open, args.invert)
        elif args.fault == "output":
            edits = spoil_output(netlist, args.port)
        elif args.fault == "inputs":
            edits = spoil_inputs(netlist, args.ports)
        else:
            edits = spoil_registers(netlist, args.registers)
    except netlist_sim.CannotRun as error:
        print(f"SPOIL FAIL ({error})")
        return 1
    with open(args.output, "w") as handle:
        handle.write(apply(netlist.text, edits))
    return 0


if __name__ == "__main__":
    sys.exit(main())

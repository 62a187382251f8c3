# -----------------------------------------------------------------------------
# netlist_sim.py
# Scan flush and reset X check on the netlist
# -----------------------------------------------------------------------------

import argparse
import glob
import os
import random
import re
import signal
import subprocess
import sys
import time

SRAM_MODEL = "tb/models/fakeram_256x128.sv"
FLUSH_BENCH = "tb/netlist/scan_flush_tb.sv"
XCHECK_BENCH = "tb/netlist/xcheck_tb.sv"

# Flop and latch outputs are delayed by this much in the simulation, because
# the kit's models have no delay and the clock tree's buffers would otherwise
# race the data that they clock.
FLOP_DELAY_NS = 0.010

CHAIN_HEADER = "# chain clock scan_in scan_out length inversions"
CONTROL_PORTS = {"desc_ready": 1, "re_ready": 1, "re_pass": 2, "est_valid": 1, "est_last": 1,
                 "dec_valid": 1, "dec_last": 1, "apb_ready": 1, "apb_slverr": 1}


class CannotRun(Exception):
    pass


def report(passed, check, detail):
    print(f"{'PASS' if passed else 'FAIL'}  {check:8s} {detail}")
    return passed


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

def kit_files():
    if "FLOW_HOME" not in os.environ:
        raise CannotRun("FLOW_HOME is not set, so the ASAP7 cell models cannot be found")
    folder = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_*_RVT_TT_*.v")))
    files.append(os.path.join(folder, "empty.v"))
    groups = {re.sub(r"^asap7sc7p5t_([A-Z]+)_.*", r"\1", os.path.basename(path)) for path in files}
    missing = {"AO", "INVBUF", "OA", "SEQ", "SIMPLE", "empty.v"} - groups
    if missing or not all(os.path.exists(path) for path in files):
        raise CannotRun(f"the ASAP7 cell models in {folder} are incomplete (missing {sorted(missing)})")
    return files


def kit_modules(files):
    """Port order and directions of every module in the kit's model files."""
    modules = {}
    header = re.compile(r"^module\s+(\w+)\s*(?:\(([^)]*)\))?\s*;(.*?)^endmodule", re.M | re.S)
    for path in files:
        with open(path) as handle:
            text = handle.read()
        for match in header.finditer(text):
            ports = [port.strip() for port in (match.group(2) or "").split(",") if port.strip()]
            directions = {}
            for declaration in re.finditer(r"^\s*(input|output)\s+([^;]+);", match.group(3), re.M):
                for port in declaration.group(2).split(","):
                    directions[port.strip()] = declaration.group(1)
            modules[match.group(1)] = (ports, directions)
    return modules


def kit_name(master):
    return re.sub(r"_ASAP7_75t_(L|SL|R)$", "_ASAP7_75t_R", master)


def is_sequential(master):
    return re.match(r"^(SDF|DFF|DHL|DLL)", master) is not None


def write_cells(path, masters, modules, power_up=False):
    """Modules of the low and super-low threshold flavours, each around the
    kit's regular threshold model of the same cell. With power_up, every flop
    is a behavioural model that starts at a random bit."""
    lines = ["// Written by netlist_sim.py from the kit's RVT models", "`timescale 1ns/1ps", ""]
    for master in sorted(masters):
        if not re.search(r"_ASAP7_75t_(L|SL|R)$", master):
            continue
        base = kit_name(master)
        if base not in modules:
            raise CannotRun(f"the netlist uses {master}, and the kit has no model of {base}")
        if master == base:
            if is_sequential(master):
                raise CannotRun(f"{master} is used directly, so its output cannot be delayed")
            continue
        ports, directions = modules[base]
        if power_up and is_sequential(master):
            lines += power_up_flop(master, ports, directions)
            continue
        if not ports:
            lines += [f"module {master};", "endmodule", ""]
            continue
        lines.append(f"module {master} ({', '.join(ports)});")
        connections = []
        for port in ports:
            lines.append(f"    {directions[port]} {port};")
            if is_sequential(master) and directions[port] == "output":
                lines.append(f"    wire {port}_kit;")
                lines.append(f"    assign #({FLOP_DELAY_NS}) {port} = {port}_kit;")
                connections.append(f".{port}({port}_kit)")
            else:
                connections.append(f".{port}({port})")
        lines.append(f"    {base} kit ({', '.join(connections)});")
        lines += ["endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def power_up_flop(master, ports, directions):
    """A flop that draws its start value 1 ps into the run. The kit's model
    holds its state in a primitive, to which no start value can be given."""
    edge = re.match(r"^(?:SDF|DFF)(H|L)", master)
    inputs = {port for port in ports if directions[port] == "input"}
    outputs = [port for port in ports if directions[port] == "output"]
    if edge is None or not inputs <= {"D", "SE", "SI", "CLK"} or not {"D", "CLK"} <= inputs \
            or len(outputs) != 1 or outputs[0] not in ("Q", "QN"):
        raise CannotRun(f"{master} is no plain flop, and only plain flops get a random start value")
    data = "SE ? SI : D" if "SE" in inputs else "D"
    output = outputs[0]
    return [f"module {master} ({', '.join(ports)});",
            *(f"    {directions[port]} {port};" for port in ports),
            "    reg state;",
            "    initial #0.001 state = $urandom;",
            f"    always @({'posedge' if edge.group(1) == 'H' else 'negedge'} CLK) state <= {data};",
            f"    assign #({FLOP_DELAY_NS}) {output} = {'~' if output == 'QN' else ''}state;",
            "endmodule", ""]


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

class Netlist:
    """Instances, pins and nets of a flat structural netlist."""

    statement = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\)\s*;[ \t]*$", re.M | re.S)
    alias = re.compile(r"^\s*assign\s+(\\\S+|[^\s=]+)\s*=\s*(\\\S+|[^\s;]+)\s*;", re.M)
    connection = re.compile(r"\.(\w+)\(([^()]*)\)")
    keywords = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}

    def __init__(self, path, modules):
        if not os.path.exists(path):
            raise CannotRun(f"{path} does not exist")
        with open(path) as handle:
            self.text = handle.read()
        self.instances = {}
        self.drivers = {}
        self.loads = {}
        self.assigns = dict(self.alias.findall(self.text))
        for match in self.statement.finditer(self.text):
            master, name = match.group(1), match.group(2).strip()
            if master in self.keywords:
                continue
            pins = {pin: net.strip() for pin, net in self.connection.findall(match.group(3))}
            self.instances[name] = (master, pins, match.span())
            directions = modules.get(kit_name(master), ([], {}))[1]
            for pin, net in pins.items():
                if not net:
                    continue
                if directions.get(pin) == "output":
                    if net in self.drivers:
                        raise CannotRun(f"net {net} has two drivers")
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        if not self.instances:
            raise CannotRun(f"{path} holds no cell instance")

    def masters(self):
        return {master for master, _, _ in self.instances.values()}

    def master(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin) or None


def is_repeater(master):
    return re.match(r"^(BUF|HB|INV|CKINV)", master) is not None


def is_inverter(master):
    return re.match(r"^(INV|CKINV)", master) is not None


def is_scan_flop(master):
    return master.startswith("SDF")


def trace_chain(netlist, index):
    """Scan flops from scan_in[index] to scan_out[index], and the inversions
    on the way, found by walking back from the output port."""
    start = f"scan_in[{index}]"
    net = f"scan_out[{index}]"
    flops = []
    inversions = 0
    seen = set()
    while net != start:
        if net in seen:
            raise CannotRun(f"it runs in a loop through net {net}")
        seen.add(net)
        if net in netlist.assigns:
            net = netlist.assigns[net]
            continue
        if net not in netlist.drivers:
            raise CannotRun(f"no cell drives net {net}")
        name, pin = netlist.drivers[net]
        master = netlist.master(name)
        if is_scan_flop(master) and pin in ("Q", "QN"):
            flops.append(name)
            inversions += pin == "QN"
            net = netlist.pin(name, "SI")
            if net is None:
                raise CannotRun(f"the SI pin of {name} is open")
        elif is_repeater(master) and pin == "Y":
            inversions += is_inverter(master)
            net = netlist.pin(name, "A")
            if net is None:
                raise CannotRun(f"the input of {name} is open")
        else:
            raise CannotRun(f"net {net} comes from pin {pin} of {master} {name}, which is neither a scan flop nor a buffer")
    flops.reverse()
    return flops, inversions


def clock_domains(netlist, clocks):
    """Clock port and edge of every scan flop, through buffers, inverters and
    clock gates."""
    domains = {}
    copies = {}
    for target, source in netlist.assigns.items():
        copies.setdefault(source, []).append(target)
    for clock in clocks:
        pending = [(clock, False)]
        visited = set()
        while pending:
            net, inverted = pending.pop()
            if net in visited:
                continue
            visited.add(net)
            pending += [(copy, inverted) for copy in copies.get(net, [])]
            for name, pin in netlist.loads.get(net, []):
                master = netlist.master(name)
                if is_scan_flop(master) and pin == "CLK":
                    domains.setdefault(name, []).append((clock, inverted))
                elif master.startswith("ICG") and pin == "CLK":
                    output = netlist.pin(name, "GCLK")
                    if output:
                        pending.append((output, inverted))
                elif is_repeater(master) and pin == "A":
                    output = netlist.pin(name, "Y")
                    if output:
                        pending.append((output, inverted != is_inverter(master)))
    return domains


# -----------------------------------------------------------------------------
# Chain file
# -----------------------------------------------------------------------------

def read_chains(path):
    if not os.path.exists(path):
        raise CannotRun(f"{path} does not exist")
    chains = {}
    flops = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].strip() != CHAIN_HEADER:
        raise CannotRun(f"{path} does not start with the line '{CHAIN_HEADER}'")
    for number, line in enumerate(lines[1:], start=2):
        words = line.split()
        if not words:
            continue
        if words[0] == "chain" and len(words) == 7 and words[1].isdigit() \
                and words[5].isdigit() and words[6].isdigit():
            index = int(words[1])
            if index in chains:
                raise CannotRun(f"{path} line {number}: chain {index} is listed twice")
            chains[index] = {"clock": words[2], "scan_in": words[3], "scan_out": words[4],
                             "length": int(words[5]), "inversions": int(words[6])}
        elif words[0] == "flop" and len(words) == 4 and words[1].isdigit() and words[2].isdigit():
            flops.setdefault(int(words[1]), []).append((int(words[2]), words[3]))
        else:
            raise CannotRun(f"{path} line {number} is not understood: {line}")
    if not chains:
        raise CannotRun(f"{path} lists no chain")
    if sorted(chains) != list(range(len(chains))):
        raise CannotRun(f"{path} numbers its chains {sorted(chains)}, not from 0 without a gap")
    for index, chain in chains.items():
        if (chain["scan_in"], chain["scan_out"]) != (f"scan_in[{index}]", f"scan_out[{index}]"):
            raise CannotRun(f"{path}: chain {index} runs from {chain['scan_in']} to {chain['scan_out']}")
        listed = sorted(flops.pop(index, []))
        if [position for position, _ in listed] != list(range(chain["length"])):
            raise CannotRun(f"{path}: the flop lines of chain {index} do not give positions 0 to {chain['length'] - 1}")
        # The chain file keeps odb's escaped brackets
        chain["flops"] = ["\\" + name.replace("\\[", "[").replace("\\]", "]") for _, name in listed]
    if flops:
        raise CannotRun(f"{path} lists flops of chains {sorted(flops)}, which have no chain line")
    return chains


def verilog_name(name):
    """A chain file name as the netlist writes it, plain or escaped."""
    plain = name[1:]
    return plain if re.match(r"^[A-Za-z_]\w*$", plain) else name


# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

def run(command, log, timeout, what):
    # iverilog runs its stages as child processes, so a time-out or an
    # interrupt ends the whole process group
    with open(log, "w") as handle:
        try:
            process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        except FileNotFoundError:
            raise CannotRun(f"{command[0]} is not installed")
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"{what} ran past {timeout} s, see {log}")
        except BaseException:
            os.killpg(process.pid, signal.SIGKILL)
            raise
    if status != 0:
        raise CannotRun(f"{what} exited with {status}, see {log}")


def build(netlist_path, netlist, modules, files, bench, top, out, timeout):
    cells = os.path.join(out, "cells.v")
    write_cells(cells, netlist.masters(), modules)
    binary = os.path.join(out, top + ".vvp")
    started = time.time()
    run(["iverilog", "-g2012", "-o", binary, "-s", top, bench, cells, *files, SRAM_MODEL, netlist_path],
        os.path.join(out, "compile.log"), timeout, "iverilog")
    print(f"compiled in {time.time() - started:.0f} s")
    return binary


def simulate(binary, plusargs, out, timeout):
    log = os.path.join(out, "run.log")
    started = time.time()
    run(["vvp", "-n", binary, *plusargs], log, timeout, "vvp")
    print(f"simulated in {time.time() - started:.0f} s")
    with open(log) as handle:
        return handle.read().splitlines()


# -----------------------------------------------------------------------------
# Scan flush
# -----------------------------------------------------------------------------

def check_structure(netlist, chains):
    """The chain file against the netlist: flops, order, inversions, clocks."""
    passed = True
    clocks = sorted({chain["clock"] for chain in chains.values()})
    domains = clock_domains(netlist, clocks)
    on_chains = set()
    for index, chain in sorted(chains.items()):
        listed = [verilog_name(name) for name in chain["flops"]]
        try:
            flops, inversions = trace_chain(netlist, index)
        except CannotRun as error:
            passed &= report(False, "netlist", f"chain {index} broken: {error}")
            on_chains.update(listed)
            continue
        on_chains.update(flops)
        problems = []
        if len(flops) != chain["length"]:
            problems.append(f"{len(flops)} flops where the chain file gives {chain['length']}")
        elif flops != listed:
            position = next(step for step, (found, expected) in enumerate(zip(flops, listed)) if found != expected)
            problems.append(f"position {position} holds {flops[position]} where the chain file gives {listed[position]}")
        if inversions % 2 != chain["inversions"] % 2:
            problems.append(f"{inversions} inversions where the chain file gives {chain['inversions']}, "
                            f"so the parity differs")
        wrong_clock = [name for name in flops if domains.get(name) != [(chain["clock"], False)]]
        if wrong_clock:
            problems.append(f"{len(wrong_clock)} flops are not clocked by the rising edge of {chain['clock']} alone, "
                            f"such as {wrong_clock[0]} on {domains.get(wrong_clock[0], 'no clock')}")
        if problems:
            passed &= report(False, "netlist", f"chain {index}: " + ", ".join(problems))
        else:
            passed &= report(True, "netlist", f"chain {index}: {len(flops)} flops on {chain['clock']}, "
                                              f"{inversions} inversions, as the chain file gives")
    scan_flops = {name for name, (master, _, _) in netlist.instances.items() if is_scan_flop(master)}
    loose = sorted(scan_flops - on_chains)
    passed &= report(not loose, "netlist", f"{len(scan_flops) - len(loose)} of {len(scan_flops)} scan flops on a chain"
                                           + (f", {loose[0]} on none" if loose else ""))
    return passed


def fitting_shift(sent, seen, minimum):
    """The first delay and inversion at which the seen bits repeat the sent
    bits, with at least minimum bits compared."""
    for delay in range(0, len(sent) - minimum + 1):
        for inverted in (False, True):
            if all(seen[shift] == str(int(sent[shift - delay]) ^ inverted) for shift in range(delay, len(sent))):
                return delay, inverted
    return None


def describe(delay, inverted):
    return f"{delay} shifts, {'inverted' if inverted else 'not inverted'}"


def check_flush(chains, sent, seen, margin):
    passed = True
    for index, chain in sorted(chains.items()):
        length = chain["length"]
        inverted = chain["inversions"] % 2 == 1
        bits_sent = [bits[index] for bits in sent]
        bits_seen = [bits[index] for bits in seen]
        wrong = [shift for shift in range(length, len(sent))
                 if bits_seen[shift] != str(int(bits_sent[shift - length]) ^ inverted)]
        if not wrong:
            passed &= report(True, "shift", f"chain {index}: scan_out[{index}] repeats scan_in[{index}] after "
                                            f"{describe(length, inverted)}, {len(sent) - length} bits compared")
            continue
        found = fitting_shift(bits_sent, bits_seen, margin // 2)
        first = f"first wrong bit {bits_seen[wrong[0]]} at shift {wrong[0]}"
        if found is None:
            passed &= report(False, "shift", f"chain {index} broken: scan_out[{index}] repeats no shifted copy "
                                             f"of scan_in[{index}], {first}")
        elif found[0] != length:
            passed &= report(False, "shift", f"chain {index} length: scan_out[{index}] repeats scan_in[{index}] "
                                             f"after {describe(*found)}, and the chain file gives "
                                             f"{describe(length, inverted)}")
        else:
            passed &= report(False, "shift", f"chain {index} parity: scan_out[{index}] repeats scan_in[{index}] "
                                             f"after {describe(*found)}, and the chain file gives "
                                             f"{describe(length, inverted)}")
    return passed


def flush(args):
    files = kit_files()
    modules = kit_modules(files)
    chains = read_chains(args.chains)
    netlist = Netlist(args.netlist, modules)
    os.makedirs(args.out, exist_ok=True)
    print(f"scan flush of {args.netlist} with {args.chains}")

    structure = check_structure(netlist, chains)

    # Stimulus, scan_in[15] first on each line
    width = 16
    if len(chains) != width:
        raise CannotRun(f"the chain file lists {len(chains)} chains, and the bench drives {width}")
    shifts = max(chain["length"] for chain in chains.values()) + args.margin
    generator = random.Random(args.seed)
    sent = [[generator.getrandbits(1) for _ in range(width)] for _ in range(shifts)]
    stimulus = os.path.join(args.out, "stimulus.txt")
    with open(stimulus, "w") as handle:
        for bits in sent:
            handle.write("".join(str(bit) for bit in reversed(bits)) + "\n")

    binary = build(args.netlist, netlist, modules, files, FLUSH_BENCH, "scan_flush_tb", args.out, args.timeout)
    response = os.path.join(args.out, "response.txt")
    if os.path.exists(response):
        os.remove(response)
    log = simulate(binary, [f"+stimulus={stimulus}", f"+response={response}", f"+shifts={shifts}"],
                   args.out, args.timeout)
    if f"FLUSH DONE {shifts} shifts" not in log:
        raise CannotRun("the bench did not finish: " + " ".join(line for line in log if "FLUSH" in line))
    with open(response) as handle:
        seen = [line.strip() for line in handle if line.strip()]
    if len(seen) != shifts or any(not re.match(r"^[01xz]{16}$", line) for line in seen):
        raise CannotRun(f"{response} does not hold {shifts} lines of 16 bits")
    seen = [list(reversed(line)) for line in seen]

    shifted = check_flush(chains, sent, seen, args.margin)
    failures = not structure or not shifted
    print(f"FLUSH {'FAIL' if failures else 'PASS'} ({len(chains)} chains, {shifts} shifts)")
    return 1 if failures else 0


# -----------------------------------------------------------------------------
# X check
# -----------------------------------------------------------------------------

def xcheck(args):
    files = kit_files()
    modules = kit_modules(files)
    netlist = Netlist(args.netlist, modules)
    os.makedirs(args.out, exist_ok=True)
    print(f"X check of {args.netlist}" + (f" with {args.skip_reset} never asserted" if args.skip_reset else ""))

    binary = build(args.netlist, netlist, modules, files, XCHECK_BENCH, "xcheck_tb", args.out, args.timeout)
    plusargs = [f"+skip_reset={args.skip_reset}"] if args.skip_reset else []
    log = simulate(binary, plusargs, args.out, args.timeout)
    if "XCHECK DONE" not in log:
        raise CannotRun("the bench did not finish, see " + os.path.join(args.out, "run.log"))

    results = {}
    for line in log:
        words = line.split()
        if words and words[0] == "PORT":
            if len(words) != 7 or not all(word.isdigit() for word in words[3:6]):
                raise CannotRun(f"bench line not understood: {line}")
            results[words[1]] = (words[2], int(words[3]), int(words[4]), int(words[5]), words[6])
    if set(results) != set(CONTROL_PORTS):
        raise CannotRun(f"the bench reported {sorted(results)}, not {sorted(CONTROL_PORTS)}")

    failures = 0
    for port, width in CONTROL_PORTS.items():
        clock, edges, unknown, first, value = results[port]
        if edges == 0:
            raise CannotRun(f"{port} was never sampled")
        if unknown:
            failures += 1
            report(False, "xcheck", f"{port} is {value[-width:]} at {clock} edge {first} after the reset release, "
                                    f"and unknown at {unknown} of {edges} edges")
        else:
            report(True, "xcheck", f"{port} known at all {edges} {clock} edges after the reset release")
    print(f"XCHECK {'FAIL' if failures else 'PASS'} ({failures} of {len(CONTROL_PORTS)} control outputs unknown)")
    return 1 if failures else 0


# -----------------------------------------------------------------------------
# Command line
# -----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)
    shift = steps.add_parser("flush")
    shift.add_argument("netlist")
    shift.add_argument("--chains", required=True)
    shift.add_argument("--out", required=True)
    shift.add_argument("--margin", type=int, default=64)
    shift.add_argument("--seed", type=int, default=1)
    shift.add_argument("--timeout", type=int, default=1800)
    unknown = steps.add_parser("xcheck")
    unknown.add_argument("netlist")
    unknown.add_argument("--out", required=True)
    unknown.add_argument("--skip-reset", choices=["rst_n", "presetn"])
    unknown.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    name = {"flush": "FLUSH", "xcheck": "XCHECK"}[args.step]
    try:
        return flush(args) if args.step == "flush" else xcheck(args)
    except CannotRun as error:
        print(f"{name} FAIL (the check could not run: {error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())

# -----------------------------------------------------------------------------
# grt_parasitics.py
# Global route estimate against extraction, by layer
# -----------------------------------------------------------------------------

# The calibrated estimate runs the set_layer_rc lines of flow/route_global.tcl,
# so the script follows whatever that file holds.

import argparse
import os
import re
import subprocess
import sys

import numpy as np

LAYERS = ["M2", "M3", "M4", "M5", "M6", "M7"]
COLUMNS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
# Net groups: shares of the global route, lengths in um, gaps in DBU
CHANNEL_SHARE = 0.3
CHANNEL_WIDTH = 20000
M7_SHARE = 0.2
LONG_NET = 20.0
WORST_COUNT = 200
# Repair after global route acts above the 320 ps limit less its 20% margin
REPAIR_SLEW = 256.0

SESSION = r"""
source flow/load.tcl
read_db $::env(DATABASE)
set ::clock_tree_built 1
load_timing 0
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_wire_rc -clock -layer $clock_wire_layer
set out $::env(OUT)

# Parasitics
if {[info exists ::env(SPEF)]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(SPEF)
    }
} else {
    foreach line $::env(LAYER_RC) {
        eval $line
    }
    estimate_parasitics -global_routing -spef_file $out/estimate.spef
}
read_constraints

# SRAM inputs
set block [ord::get_db_block]
set handle [open $out/sram_nets.txt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        puts $handle "[$net getName] [$inst getName]/[[$iterm getMTerm] getName]"
    }
}
close $handle

# Worst slew of each net at SS
set handle [open $out/slew.txt w]
foreach net [get_nets *] {
    set worst 0
    set driver -
    foreach pin [get_pins -quiet -of_objects $net] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
        if {[get_property $pin direction] eq "output"} {
            set driver [get_full_name $pin]
        }
    }
    puts $handle "[get_full_name $net] $driver $worst"
}
close $handle

# Wire length by layer, and the guides' boxes
if {[info exists ::env(SPEF)]} {
    report_wire_length -net [get_nets *] -detailed_route -verbose -file $out/length.txt
} else {
    report_wire_length -net [get_nets *] -global_route -verbose -file $out/length.txt
    set handle [open $out/guides.txt w]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            set box [$inst getBBox]
            puts $handle "macro [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} {
            continue
        }
        puts $handle "net [$net getName]"
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            puts $handle "[[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
    close $handle
}

# Repair trial on this estimate, left unsaved
if {[info exists ::env(REPAIR)]} {
    set block [ord::get_db_block]
    set count [llength [$block getInsts]]
    set area [sta::format_area [rsz::design_area] 0]
    set_global_routing_layer_adjustment [join $signal_layers -] $routing_adjustment
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    global_route -end_incremental -allow_congestion
    estimate_parasitics -global_routing
    set handle [open $out/repair.txt w]
    puts $handle "[expr {[llength [$block getInsts]] - $count}] instances added,\
        area $area to [sta::format_area [rsz::design_area] 0] um2"
    foreach driver $::env(REPAIR) {
        set pin [get_pins $driver]
        puts $handle "$driver ([get_property [get_cells -of_objects $pin] ref_name])\
            [format %.1f [get_property $pin slew_max]] ps"
    }
    close $handle
}
"""


def plain(name):
    return name.replace("\\", "")


# -----------------------------------------------------------------------------
# Sessions
# -----------------------------------------------------------------------------

def layer_rc_lines():
    with open("flow/route_global.tcl") as handle:
        return [line.strip() for line in handle if line.startswith("set_layer_rc ")]


def start_session(database, out, spef=None, layer_rc=(), repair=None):
    os.makedirs(out, exist_ok=True)
    script = os.path.join(out, "session.tcl")
    with open(script, "w") as handle:
        handle.write(SESSION)
    environment = dict(os.environ, DATABASE=database, OUT=out, THREADS="1",
                       BUILD=os.path.dirname(database), SDC_FILE=os.environ.get("SDC_FILE", "constraints/func.sdc"),
                       LAYER_RC="\n".join("{%s}" % line for line in layer_rc))
    if spef:
        environment["SPEF"] = spef
    if repair:
        environment["REPAIR"] = repair
    log = open(os.path.join(out, "session.log"), "w")
    return subprocess.Popen(["openroad", "-no_init", "-exit", "-threads", "1", script],
                            env=environment, stdout=log, stderr=subprocess.STDOUT)


def wait(sessions):
    for name, process in sessions:
        if process.wait() != 0:
            sys.exit(f"{name} session failed, see its session.log")


# -----------------------------------------------------------------------------
# Readers
# -----------------------------------------------------------------------------

def read_spef(path):
    """Wire capacitance (fF) and summed resistance (ohm) of each net."""
    capacitance_scale = resistance_scale = 1.0
    names, nets = {}, {}
    section, current = None, None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*C_UNIT"):
                _, value, unit = line.split()
                capacitance_scale = float(value) * {"PF": 1e3, "FF": 1.0}[unit]
            elif line.startswith("*R_UNIT"):
                _, value, unit = line.split()
                resistance_scale = float(value) * {"OHM": 1.0, "KOHM": 1e3}[unit]
            elif line.startswith("*NAME_MAP"):
                section = "map"
            elif line.startswith("*PORTS"):
                section = None
            elif line.startswith("*D_NET"):
                _, name, total = line.split()
                current = [float(total) * capacitance_scale, 0.0]
                nets[plain(names.get(name, name))] = current
                section = "net"
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END")):
                section = "net"
            elif section == "map" and line.startswith("*"):
                key, value = line.split()
                names[key] = value
            elif section == "res":
                fields = line.split()
                if len(fields) == 4:
                    current[1] += float(fields[3]) * resistance_scale
    return nets


def read_lengths(path):
    nets = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "tool":
                continue
            row = dict(zip(COLUMNS, map(float, fields[5:14])))
            row["total"] = float(fields[2])
            nets[plain(fields[1])] = row
    return nets


def read_slews(path):
    nets = {}
    with open(path) as handle:
        for line in handle:
            name, driver, slew = line.split()
            nets[name] = (driver, float(slew))
    return nets


def read_pairs(path):
    with open(path) as handle:
        return dict(line.split()[:2] for line in handle)


def read_layer_rc(path):
    """Platform values per um: resistance (ohm) and capacitance (fF)."""
    values = {}
    pattern = re.compile(r"set_layer_rc -layer (\w+) -resistance (\S+) -capacitance (\S+)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                values[match.group(1)] = (float(match.group(2)) * 1e3, float(match.group(3)))
    return values


def channel_shares(path):
    """Share of each net's global route that runs in a channel between macros,
    and the length of each layer in all, at the macros' height and in channels."""
    macros, lengths, current, channels = [], {}, None, []
    layers = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields[0] == "macro":
                macros.append(tuple(map(int, fields[1:])))
                continue
            if fields[0] == "net":
                if not channels:
                    macros.sort()
                    for left, right in zip(macros, macros[1:]):
                        if 0 < right[0] - left[2] <= CHANNEL_WIDTH:
                            channels.append((left[2], max(left[1], right[1]), right[0], min(left[3], right[3])))
                current = lengths.setdefault(plain(fields[1]), [0.0, 0.0])
                continue
            x0, y0, x1, y1 = map(int, fields[1:])
            length = max(x1 - x0, y1 - y0) - min(x1 - x0, y1 - y0)
            x, y = (x0 + x1) / 2, (y0 + y1) / 2
            in_channel = any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in channels)
            at_height = min(box[1] for box in macros) <= y <= max(box[3] for box in macros)
            current[0] += length
            if in_channel:
                current[1] += length
            totals = layers.setdefault(fields[0], [0.0, 0.0, 0.0])
            totals[0] += length
            totals[1] += length if at_height else 0.0
            totals[2] += length if in_channel else 0.0
    shares = {name: (inside / total if total else 0.0) for name, (total, inside) in lengths.items()}
    return shares, layers


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------

def spread(values):
    return "%5.2f %5.2f %5.2f" % tuple(np.percentile(values, [10, 50, 90]))


def fit(rows, targets):
    solution, *_ = np.linalg.lstsq(np.array(rows), np.array(targets), rcond=None)
    return solution


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", help="build folder with 5_1_grt.odb, 5_2_drt.odb and 5_3_eco_before.spef")
    parser.add_argument("out", help="work folder")
    parser.add_argument("--repair", help="driver pins to report after a repair_design trial on each estimate")
    arguments = parser.parse_args()
    build = os.path.abspath(arguments.build)
    out = os.path.abspath(arguments.out)

    # Sessions, two at a time
    wait([("platform", start_session(f"{build}/5_1_grt.odb", f"{out}/platform", repair=arguments.repair)),
          ("routed", start_session(f"{build}/5_2_drt.odb", f"{out}/routed",
                                   spef=f"{build}/5_3_eco_before.spef"))])
    calibration = layer_rc_lines()
    if calibration:
        wait([("calibrated", start_session(f"{build}/5_1_grt.odb", f"{out}/calibrated",
                                           layer_rc=calibration, repair=arguments.repair))])

    platform_rc = read_layer_rc(os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/setRC.tcl"))
    global_length = read_lengths(f"{out}/platform/length.txt")
    routed_length = read_lengths(f"{out}/routed/length.txt")
    estimate = read_spef(f"{out}/platform/estimate_slow.spef")
    extracted = read_spef(f"{build}/5_3_eco_before.spef")
    routed_slew = read_slews(f"{out}/routed/slew.txt")
    global_slew = read_slews(f"{out}/platform/slew.txt")
    sram = {plain(name): pin for name, pin in read_pairs(f"{out}/platform/sram_nets.txt").items()}
    channel, regions = channel_shares(f"{out}/platform/guides.txt")

    nets = [name for name in global_length
            if name in estimate and name in extracted and name in routed_slew
            and global_length[name]["total"] > 0 and estimate[name][0] > 0]
    long_nets = [name for name in nets if global_length[name]["total"] > LONG_NET]
    worst = sorted(nets, key=lambda name: -routed_slew[name][1])[:WORST_COUNT]
    print(f"{len(nets)} routed nets, {len(long_nets)} over {LONG_NET:.0f} um on the global route")
    print(f"worst {WORST_COUNT} slews at SS after detailed route: "
          f"{routed_slew[worst[0]][1]:.1f} to {routed_slew[worst[-1]][1]:.1f} ps")

    # Per layer
    print("\nper layer: length (mm) on the long nets, wire RC per um, extraction fitted on routed lengths")
    print("layer  global  routed  ratio   R est  R ext  ratio   C est  C ext  ratio")
    fitted = [name for name in nets if routed_length[name]["total"] > 10]
    rows = [[routed_length[name][layer] for layer in LAYERS] + [1.0] for name in fitted]
    capacitance = fit(rows, [extracted[name][0] for name in fitted])
    resistance = fit(rows, [extracted[name][1] for name in fitted])
    for index, layer in enumerate(LAYERS):
        global_mm = sum(global_length[name][layer] for name in long_nets) / 1e3
        routed_mm = sum(routed_length[name][layer] for name in long_nets) / 1e3
        r, c = platform_rc[layer]
        print("%-5s %7.2f %7.2f %6.2f  %6.1f %6.1f %6.2f  %6.3f %6.3f %6.2f" % (
            layer, global_mm, routed_mm, routed_mm / global_mm if global_mm else 0,
            r, resistance[index], resistance[index] / r, c, capacitance[index], capacitance[index] / c))

    # Per kind of net
    print("\nextracted over estimated wire C and R, p10 p50 p90")
    kinds = [
        ("long nets", long_nets),
        (f"long, {CHANNEL_SHARE:.0%} in channels", [n for n in long_nets if channel.get(n, 0) >= CHANNEL_SHARE]),
        ("long, with M7", [n for n in long_nets if global_length[n]["M7"] >= M7_SHARE * global_length[n]["total"]]),
        ("SRAM inputs", [n for n in nets if n in sram]),
        ("SRAM inputs, long", [n for n in long_nets if n in sram]),
        (f"worst {WORST_COUNT}", worst),
        (f"worst {WORST_COUNT}, SRAM inputs", [n for n in worst if n in sram]),
    ]
    print("%-28s %5s  %-17s  %-17s" % ("nets", "count", "C", "R"))
    for label, group in kinds:
        print("%-28s %5d  %s  %s" % (
            label, len(group),
            spread([extracted[n][0] / estimate[n][0] for n in group]),
            spread([extracted[n][1] / estimate[n][1] for n in group if estimate[n][1] > 0])))

    first = worst[0]
    ratio = extracted[first][0] / estimate[first][0]
    share = sum(1 for n in long_nets if extracted[n][0] / estimate[n][0] >= ratio) / len(long_nets)
    print("\n%s reads %.2f times its estimate, as do %.2f%% of the long nets" % (first, ratio, 100 * share))

    # M7 share of the extraction, with the other layers at their estimate
    m7_nets = [n for n in long_nets if global_length[n]["M7"] >= M7_SHARE * global_length[n]["total"]]
    implied = []
    for name in m7_nets:
        parts = {layer: platform_rc[layer][1] * global_length[name][layer] for layer in LAYERS}
        scale = estimate[name][0] / sum(parts.values())
        rest = scale * sum(value for layer, value in parts.items() if layer != "M7")
        implied.append((extracted[name][0] - rest) / (scale * parts["M7"]))
    total, height, inside = regions["M7"]
    print("\nM7 global route: %.0f%% at the height of the macros, %.0f%% in their channels" % (
        100 * height / total, 100 * inside / total))
    print("M7 capacitance implied by the extraction on %d nets, over the platform's: %s" % (
        len(m7_nets), spread(implied)))

    # Before and after on the worst nets
    sessions = [("platform", global_slew)]
    if calibration:
        calibrated = read_spef(f"{out}/calibrated/estimate_slow.spef")
        sessions.append(("calibrated", read_slews(f"{out}/calibrated/slew.txt")))
        print("\ncalibration: " + "; ".join(calibration))
    print(f"\nworst {WORST_COUNT} nets, extracted over estimated: p10 p50 p90, max, and nets over "
          f"{REPAIR_SLEW:.0f} ps on the estimate")
    for label, slews in sessions:
        source = estimate if label == "platform" else calibrated
        ratios = [routed_slew[n][1] / slews[n][1] for n in worst if slews[n][1] > 0]
        over = sum(1 for n in nets if slews.get(n, ("", 0))[1] > REPAIR_SLEW)
        print("%-11s slew %s max %.2f  C %s  over threshold: %d nets" % (
            label, spread(ratios), max(ratios),
            spread([extracted[n][0] / source[n][0] for n in worst]), over))

    if arguments.repair:
        for label, _ in sessions:
            with open(f"{out}/{label}/repair.txt") as handle:
                print(f"\nrepair_design on the {label} estimate: " + handle.read().strip())

    print("\nworst nets: extracted slew, estimate slew per session (ps), wire C (fF)")
    for name in worst[:12]:
        row = " ".join("%7.1f" % slews[name][1] for _, slews in sessions)
        caps = " ".join("%5.1f" % source[name][0] for source in [estimate] + ([calibrated] if calibration else []))
        print("%-32s %-12s %7.1f %s  C %5.1f est %s  %s" % (
            name, routed_slew[name][0], routed_slew[name][1], row, extracted[name][0], caps, sram.get(name, "")))


if __name__ == "__main__":
    main()

# -----------------------------------------------------------------------------
# derate_sdf.py
# Early and late derates written into SDF delays
# -----------------------------------------------------------------------------

import argparse
import re
import sys

TRIPLET = re.compile(r"\(([-+0-9.eE]*):([-+0-9.eE]*):([-+0-9.eE]*)\)")


def scale(match, early, late):
    low, typical, high = match.groups()
    low = f"{float(low) * early:.6g}" if low else low
    high = f"{float(high) * late:.6g}" if high else high
    return f"({low}:{typical}:{high})"


def early_only(match):
    low = match.group(1)
    return f"({low}::{low})" if low else match.group(0)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--early", type=float, required=True)
    parser.add_argument("--late", type=float, required=True)
    parser.add_argument("--cell", nargs=3, action="append", default=[],
                        metavar=("CELLTYPE", "EARLY", "LATE"))
    args = parser.parse_args()

    cells = {name: (float(early), float(late)) for name, early, late in args.cell}
    counts = {"IOPATH": 0, "INTERCONNECT": 0, "HOLD": 0}
    celltype = None
    section = None

    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            found = re.search(r'\(CELLTYPE "([^"]+)"\)', line)
            if found:
                celltype = found.group(1)
            if "(DELAY" in line:
                section = "delay"
            elif "(TIMINGCHECK" in line:
                section = "check"

            # Under on-chip variation the SDF reader gives every timing check
            # its late value. A hold or removal check is timed with the early
            # one, which differed by up to 4.3 ps at FF and 7.2 ps at SS, so
            # both fields get the early value.
            if section == "check" and re.match(r"\s*\((HOLD|REMOVAL) ", line):
                line, replaced = TRIPLET.subn(early_only, line)
                if replaced != 1:
                    sys.exit(f"derate_sdf.py: not one check triplet in: {line.strip()}")
                counts["HOLD"] += 1

            kind = "IOPATH" if "(IOPATH" in line else "INTERCONNECT" if "(INTERCONNECT" in line else None
            if kind:
                if section != "delay":
                    sys.exit(f"derate_sdf.py: {kind} outside a DELAY block: {line.strip()}")
                early, late = args.early, args.late
                if kind == "IOPATH" and celltype in cells:
                    early, late = cells[celltype]
                line, replaced = TRIPLET.subn(lambda match: scale(match, early, late), line)
                if not replaced:
                    sys.exit(f"derate_sdf.py: no delay triplet in: {line.strip()}")
                counts[kind] += 1
            target.write(line)

    if not counts["IOPATH"] or not counts["INTERCONNECT"]:
        sys.exit(f"derate_sdf.py: {args.source} has {counts['IOPATH']} cell and "
                 f"{counts['INTERCONNECT']} net delays")
    print(f"derate_sdf.py: {counts['IOPATH']} cell and {counts['INTERCONNECT']} net delays derated, "
          f"{counts['HOLD']} hold and removal checks set to their early value")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Growth of the standard-cell area from the synthesized netlist to the placed design."""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s+([A-Za-z0-9_]+)\s+(\S+)\s*\($")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^DFF")
SETTING = "FP_PLACEMENT_GROWTH"


class InputError(Exception):
    pass


def read_sizes(paths):
    """Area of every macro in the LEF files, in um2."""
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as stream:
            for line in stream:
                match = re.match(r"^MACRO\s+(\S+)", line)
                if match:
                    macro = match.group(1)
                    continue
                match = re.match(r"^\s+SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", line)
                if match and macro:
                    sizes[macro] = float(match.group(1)) * float(match.group(2))
    if not sizes:
        raise InputError("no cell sizes in the LEF files")
    return sizes


def read_netlist(path, sizes):
    """Master of every instance of the synthesized netlist, by plain name."""
    masters = {}
    with open(path) as stream:
        for line in stream:
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                master, name = match.groups()
                if master not in sizes:
                    raise InputError(f"{path}: instance {name} of {master}, which no LEF defines")
                masters[name.lstrip("\\")] = master
    if not masters:
        raise InputError(f"{path}: no instances read")
    return masters


def read_components(path):
    """Master of every component of the DEF, checked against the declared count."""
    masters = {}
    declared = None
    statement = ""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if declared is None:
                match = re.match(r"^\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if re.match(r"^\s*END\s+COMPONENTS", line):
                if statement.strip():
                    raise InputError(f"{path}:{number}: unterminated component '{statement.strip()[:60]}'")
                break
            statement += " " + line.strip()
            while ";" in statement:
                entry, statement = statement.split(";", 1)
                fields = entry.split()
                if len(fields) < 3 or fields[0] != "-":
                    raise InputError(f"{path}:{number}: cannot read component '{entry.strip()[:60]}'")
                masters[fields[1].replace("\\", "")] = fields[2]
        else:
            raise InputError(f"{path}: no COMPONENTS section" if declared is None else f"{path}: no END COMPONENTS")
    if len(masters) != declared:
        raise InputError(f"{path}: COMPONENTS declares {declared}, {len(masters)} read")
    return masters


def measure(sizes, synthesized, placed, macros):
    """Area by cause, in um2, and the cell counts behind each."""
    rows = {key: [0, 0.0] for key in ("synthesized", "scan", "resized", "added", "removed", "taps")}

    def add(key, area, count=1):
        rows[key][0] += count
        rows[key][1] += area

    for name, master in synthesized.items():
        if master in macros:
            continue
        add("synthesized", sizes[master])
        if name not in placed:
            add("removed", -sizes[master])

    for name, master in placed.items():
        if master in macros:
            continue
        if master not in sizes:
            raise InputError(f"component {name} is a {master}, which no LEF defines")
        area = sizes[master]
        if PHYSICAL.match(master):
            add("taps", area)
        elif name in synthesized:
            before = synthesized[name]
            if SCAN_FLOP.match(master) and PLAIN_FLOP.match(before):
                add("scan", area - sizes[before])
            elif master != before:
                add("resized", area - sizes[before])
        elif name.startswith("scan_"):
            add("scan", area)
        else:
            add("added", area)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", action="append", required=True, help="LEF file with cell sizes, once each")
    parser.add_argument("--macro", action="append", default=[], help="macro master left out of the cell area")
    parser.add_argument("--netlist", required=True, help="synthesized netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="placed design")
    parser.add_argument("--settings", help="floorplan settings whose growth factor is rewritten")
    args = parser.parse_args()

    try:
        sizes = read_sizes(args.lef)
        synthesized = read_netlist(args.netlist, sizes)
        placed = read_components(args.def_file)
        rows = measure(sizes, synthesized, placed, set(args.macro))
    except (InputError, OSError, UnicodeDecodeError) as error:
        print(f"placement growth: {error}", file=sys.stderr)
        return 1

    base = rows["synthesized"][1]
    if base <= 0 or rows["synthesized"][0] == 0:
        print("placement growth: no synthesized standard cells", file=sys.stderr)
        return 1
    kept = len([name for name, master in placed.items() if master not in args.macro and not PHYSICAL.match(master)])
    if kept == 0:
        print("placement growth: no placed standard cells", file=sys.stderr)
        return 1

    labels = {
        "synthesized": "synthesized cells",
        "scan": "scan flops and scan buffers",
        "resized": "cells resized by placement repair",
        "added": "cells added by placement repair",
        "removed": "cells removed by placement repair",
        "taps": "taps and row ends",
    }
    print(f"{'cause':<36} {'cells':>8} {'um2':>10} {'share':>8}")
    for key, label in labels.items():
        count, area = rows[key]
        print(f"{label:<36} {count:>8} {area:>10.1f} {area / base:>8.4f}")

    logic = base + rows["scan"][1] + rows["resized"][1] + rows["added"][1] + rows["removed"][1]
    placed_area = logic + rows["taps"][1]
    growth = placed_area / base
    print(f"placed logic {logic:.1f} um2, {logic / base:.4f} of the synthesized area")
    print(f"placed cells with taps {placed_area:.1f} um2, {growth:.4f} of the synthesized area")

    if args.settings:
        with open(args.settings) as stream:
            text = stream.read()
        value = f"{growth:.3f}"
        text, count = re.subn(rf"^{SETTING} = .*$", f"{SETTING} = {value}", text, flags=re.M)
        if count != 1:
            print(f"placement growth: {SETTING} is not set once in {args.settings}", file=sys.stderr)
            return 1
        with open(args.settings, "w") as stream:
            stream.write(text)
        print(f"{SETTING} = {value} written to {args.settings}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

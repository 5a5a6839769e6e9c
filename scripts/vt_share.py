#!/usr/bin/env python3
"""Share of SLVT, LVT and RVT cells among the components of a DEF."""

import argparse
import re
import sys
from pathlib import Path

VT_NAMES = {"SL": "SLVT", "L": "LVT", "R": "RVT"}
CELL = re.compile(r"^[A-Za-z0-9_]+_ASAP7_75t_(SL|L|R)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


class DefError(Exception):
    pass


def read_components(path):
    """Return the master of every component, checked against the declared count."""
    masters = []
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
                    raise DefError(f"{path}:{number}: unterminated component '{statement.strip()[:60]}'")
                break
            statement += " " + line.strip()
            while ";" in statement:
                entry, statement = statement.split(";", 1)
                fields = entry.split()
                if len(fields) < 3 or fields[0] != "-":
                    raise DefError(f"{path}:{number}: cannot read component '{entry.strip()[:60]}'")
                masters.append(fields[2])
        else:
            raise DefError(f"{path}: no COMPONENTS section" if declared is None else f"{path}: no END COMPONENTS")
    if len(masters) != declared:
        raise DefError(f"{path}: COMPONENTS declares {declared}, {len(masters)} read")
    return masters


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--limit", type=float, default=25.0, help="highest SLVT share in percent")
    args = parser.parse_args()

    try:
        masters = read_components(args.def_file)
    except (DefError, OSError, UnicodeDecodeError) as error:
        print(f"vt share: {error}", file=sys.stderr)
        return 1

    # Taps, fillers and decaps are placed by the floorplan, not chosen for
    # speed, so they are counted apart and the limit is judged on logic cells.
    counts = {group: {vt: 0 for vt in VT_NAMES.values()} for group in ("logic", "physical")}
    others = {}
    for master in masters:
        match = CELL.match(master)
        if match:
            group = "physical" if PHYSICAL.match(master) else "logic"
            counts[group][VT_NAMES[match.group(1)]] += 1
        else:
            others[master] = others.get(master, 0) + 1

    logic_total = sum(counts["logic"].values())
    if logic_total == 0:
        print(f"vt share: {args.def_file} has no standard logic cells", file=sys.stderr)
        return 1

    print(f"{args.def_file}: {len(masters)} components")
    print(f"{'Vt':<6} {'logic':>8} {'share':>7} {'physical':>9}")
    for vt in VT_NAMES.values():
        share = 100.0 * counts["logic"][vt] / logic_total
        print(f"{vt:<6} {counts['logic'][vt]:>8} {share:>6.1f}% {counts['physical'][vt]:>9}")
    print(f"{'total':<6} {logic_total:>8} {100.0:>6.1f}% {sum(counts['physical'].values()):>9}")
    if others:
        print("other: " + ", ".join(f"{master} {count}" for master, count in sorted(others.items())))

    slvt_share = 100.0 * counts["logic"]["SLVT"] / logic_total
    all_cells = logic_total + sum(counts["physical"].values())
    print(f"SLVT share {slvt_share:.2f}% of logic cells ({100.0 * counts['logic']['SLVT'] / all_cells:.2f}% "
          f"of all standard cells), limit {args.limit:g}%")
    if slvt_share > args.limit:
        print(f"vt share failed: SLVT above {args.limit:g}%")
        return 1
    print("vt share passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())

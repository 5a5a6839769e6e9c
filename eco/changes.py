#!/usr/bin/env python3
"""Change list of the kit update ECO, from the cell lists of its steps."""

import argparse
import csv
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CAUSES = {"swap": "banned replacement", "setup": "setup repair", "hold": "hold repair", "final": "fill"}
MOVED = "moved by legalisation"


class ChangeError(Exception):
    pass


def read_cells(path):
    """Return {instance: (master, x, y, orient)} without taps, fillers and decaps."""
    cells = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise ChangeError(f"{path}:{number}: expected 6 fields, found {len(fields)}")
            name, master, x, y, orient, _ = fields
            if not PHYSICAL.match(master):
                cells[name] = (master, int(x), int(y), orient)
    if not cells:
        raise ChangeError(f"{path}: no cells")
    return cells


def read_replacements(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            table[fields[0]] = fields[1]
    if not table:
        raise ChangeError(f"{path}: no replacements")
    return table


def place(cell):
    return f"{cell[1]} {cell[2]} {cell[3]}"


def step_changes(step, before, after, replacements):
    """Rows of one step: instance, change, old cell, new cell, old place, new place, cause."""
    rows = []
    cause = CAUSES[step]
    for name, cell in after.items():
        if name not in before:
            rows.append((name, "added", "", cell[0], "", place(cell), cause))
            continue
        old = before[name]
        resized = old[0] != cell[0]
        moved = old[1:] != cell[1:]
        if resized:
            swap = step == "swap" and replacements.get(old[0]) == cell[0]
            change = "resized and moved" if moved else "resized"
            rows.append((name, change, old[0], cell[0], place(old), place(cell), cause if swap or step != "swap"
                         else "swap outside the replacement table"))
        elif moved:
            rows.append((name, "moved", old[0], cell[0], place(old), place(cell), MOVED))
    for name, old in before.items():
        if name not in after:
            rows.append((name, "removed", old[0], "", place(old), "", cause))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--replacements", type=Path, required=True)
    parser.add_argument("--step", nargs=2, action="append", metavar=("NAME", "CELLS"), required=True,
                        help="step name (frozen first, then swap, setup, hold, final) and its cell list")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()

    try:
        replacements = read_replacements(arguments.replacements)
        steps = [(name, read_cells(path)) for name, path in arguments.step]
    except (ChangeError, OSError) as error:
        print(f"changes: {error}", file=sys.stderr)
        return 1
    if steps[0][0] != "frozen" or any(name not in CAUSES for name, _ in steps[1:]):
        print(f"changes: steps must be frozen, then of {', '.join(CAUSES)}", file=sys.stderr)
        return 1

    rows = []
    for (_, before), (name, after) in zip(steps, steps[1:]):
        rows += [(name,) + row for row in step_changes(name, before, after, replacements)]

    with open(arguments.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["step", "instance", "change", "old_cell", "new_cell", "old_place", "new_place", "cause"])
        writer.writerows(rows)

    # An instance counts once, unless all its changes replace a banned cell.
    frozen = len(steps[0][1])
    counted = {row[1] for row in rows if row[7] != CAUSES["swap"]}
    causes = {}
    for row in rows:
        causes[row[7]] = causes.get(row[7], 0) + 1
    print(f"changes: {len(rows)} rows written to {arguments.out}")
    for cause, count in sorted(causes.items()):
        print(f"  {cause:36s} {count:7d}")
    print(f"changes: {len(counted)} instances changed beyond banned replacements, "
          f"{100.0 * len(counted) / frozen:.2f}% of the {frozen} frozen instances")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Checks of the ECO's DEF against the frozen DEF and the updated kit."""

import argparse
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")


class DefError(Exception):
    pass


def read_def(path):
    """Return (die area, {component: (master, status, x, y, orient)}, {pin: statement})."""
    die = None
    components = {}
    pins = {}
    section = None
    declared = {}
    statement = ""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            if section is None:
                match = re.match(r"^\s*(COMPONENTS|PINS)\s+(\d+)\s*;", line)
                if match:
                    section = match.group(1)
                    declared[section] = int(match.group(2))
                elif line.startswith("DIEAREA"):
                    die = " ".join(line.split())
                continue
            if re.match(rf"^\s*END\s+{section}", line):
                if statement.strip():
                    raise DefError(f"{path}:{number}: unterminated statement in {section}")
                section = None
                continue
            statement += " " + line.strip()
            while ";" in statement:
                entry, statement = statement.split(";", 1)
                fields = entry.split()
                if not fields:
                    continue
                if fields[0] != "-" or len(fields) < 2:
                    raise DefError(f"{path}:{number}: cannot read '{entry.strip()[:60]}'")
                if section == "COMPONENTS":
                    match = PLACEMENT.search(entry)
                    if len(fields) < 3 or not match:
                        raise DefError(f"{path}:{number}: component '{fields[1]}' has no placement")
                    components[fields[1]] = (fields[2], match.group(1), int(match.group(2)),
                                             int(match.group(3)), match.group(4))
                else:
                    pins[fields[1]] = " ".join(fields)
    if section is not None:
        raise DefError(f"{path}: no END {section}")
    if die is None or "COMPONENTS" not in declared:
        raise DefError(f"{path}: no DIEAREA or COMPONENTS section")
    if len(components) != declared["COMPONENTS"]:
        raise DefError(f"{path}: COMPONENTS declares {declared['COMPONENTS']}, {len(components)} read")
    if len(pins) != declared.get("PINS", 0):
        raise DefError(f"{path}: PINS declares {declared.get('PINS', 0)}, {len(pins)} read")
    return die, components, pins


def read_list(path):
    names = [line.split("\t")[0].strip() for line in open(path) if line.strip() and not line.startswith("#")]
    if not names:
        raise DefError(f"{path} lists nothing")
    return names


def check_banned(arguments):
    _, components, _ = read_def(arguments.eco)
    banned = set(read_list(arguments.banned))
    found = {}
    for name, (master, *_) in components.items():
        if master in banned:
            found.setdefault(master, []).append(name)
    print(f"{arguments.eco}: {len(components)} components against {len(banned)} banned cells")
    for master, names in sorted(found.items()):
        print(f"  {master:28s} {len(names):6d}  such as {names[0]}")
    if found:
        print(f"eco banned failed: {sum(len(names) for names in found.values())} banned instances remain")
        return 1
    print("eco banned passed: no banned cell")
    return 0


def check_changes(arguments):
    _, frozen, _ = read_def(arguments.frozen)
    _, eco, _ = read_def(arguments.eco)
    replacements = {}
    for line in open(arguments.replacements):
        if line.strip() and not line.startswith("#"):
            fields = line.rstrip("\n").split("\t")
            replacements[fields[0]] = fields[1]
    if not replacements:
        raise DefError(f"{arguments.replacements} lists nothing")

    frozen = {name: cell for name, cell in frozen.items() if not PHYSICAL.match(cell[0])}
    eco = {name: cell for name, cell in eco.items() if not PHYSICAL.match(cell[0])}
    counts = {"added": [], "removed": [], "resized": [], "moved": [], "banned replacements": []}
    for name, cell in eco.items():
        if name not in frozen:
            counts["added"].append(name)
            continue
        old = frozen[name]
        if old[0] != cell[0]:
            # A banned cell swapped for its replacement is free, wherever it
            # had to go; any other new cell counts.
            key = "banned replacements" if replacements.get(old[0]) == cell[0] else "resized"
            counts[key].append(name)
        elif old[2:] != cell[2:]:
            counts["moved"].append(name)
    counts["removed"] = [name for name in frozen if name not in eco]

    total = len(frozen)
    changed = sum(len(names) for key, names in counts.items() if key != "banned replacements")
    share = 100.0 * changed / total
    print(f"{arguments.frozen}: {total} instances without taps, fillers and decaps")
    for key, names in counts.items():
        print(f"  {key:20s} {len(names):7d}{'  such as ' + names[0] if names else ''}")
    print(f"  changed beyond banned replacements {changed} ({share:.2f}%, limit {arguments.limit:g}%)")
    if share > arguments.limit:
        print(f"eco changes failed: {share:.2f}% of instances changed beyond banned replacements, "
              f"over {arguments.limit:g}%")
        return 1
    print("eco changes passed")
    return 0


def check_fixed(arguments):
    frozen_die, frozen, frozen_pins = read_def(arguments.frozen)
    eco_die, eco, eco_pins = read_def(arguments.eco)
    faults = []
    if frozen_die != eco_die:
        faults.append(f"die area {eco_die} differs from {frozen_die}")
    macros = [name for name, cell in frozen.items() if cell[0] in arguments.macro]
    if not macros:
        faults.append(f"no macro of {', '.join(arguments.macro)} in {arguments.frozen}")
    for name in macros:
        if name not in eco:
            faults.append(f"macro {name} is missing")
        elif eco[name] != frozen[name]:
            faults.append(f"macro {name} is {' '.join(map(str, eco[name]))}, was {' '.join(map(str, frozen[name]))}")
    added = [name for name, cell in eco.items() if cell[0] in arguments.macro and name not in frozen]
    faults += [f"macro {name} is new" for name in added]
    if set(frozen_pins) != set(eco_pins):
        faults.append(f"pins differ: {len(set(frozen_pins) ^ set(eco_pins))} added or removed")
    moved_pins = [name for name in frozen_pins if name in eco_pins and frozen_pins[name] != eco_pins[name]]
    if moved_pins:
        faults.append(f"{len(moved_pins)} pins changed, such as {moved_pins[0]}")
    print(f"{arguments.eco}: {len(macros)} macros, {len(eco_pins)} pins and the die area against {arguments.frozen}")
    for fault in faults[:20]:
        print(f"  {fault}")
    if faults:
        print(f"eco fixed failed: {len(faults)} faults")
        return 1
    print("eco fixed passed: macros, pins and die area as frozen")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    banned = commands.add_parser("banned", help="no banned cell in the ECO's DEF")
    banned.add_argument("--eco", type=Path, required=True)
    banned.add_argument("--banned", type=Path, required=True, help="the updated kit's dont_use.txt")
    changes = commands.add_parser("changes", help="instances changed beyond banned replacements")
    changes.add_argument("--frozen", type=Path, required=True)
    changes.add_argument("--eco", type=Path, required=True)
    changes.add_argument("--replacements", type=Path, required=True)
    changes.add_argument("--limit", type=float, default=4.0, help="highest share in percent")
    fixed = commands.add_parser("fixed", help="macros, pins and die area at their frozen places")
    fixed.add_argument("--frozen", type=Path, required=True)
    fixed.add_argument("--eco", type=Path, required=True)
    fixed.add_argument("--macro", nargs="+", required=True, help="macro cell names")
    arguments = parser.parse_args()
    check = {"banned": check_banned, "changes": check_changes, "fixed": check_fixed}[arguments.command]
    try:
        return check(arguments)
    except (DefError, OSError, UnicodeDecodeError, IndexError) as error:
        print(f"eco {arguments.command} failed: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())

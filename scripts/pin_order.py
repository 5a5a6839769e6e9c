#!/usr/bin/env python3
"""Pin order of a block: written from a DEF, or a DEF held to it."""

import argparse
import sys
from pathlib import Path

COLUMNS = ["pin", "edge", "order", "layer", "position"]
EDGES = ["west", "east", "south", "north"]
# West and east pins count from the south end, south and north ones from the west.
ALONG = {"west": "y", "east": "y", "south": "x", "north": "x"}


class PinError(Exception):
    pass


def def_sections(path):
    """Return the DEF's units, die box and the statements of its PINS section."""
    units = None
    die = None
    statements = []
    declared = None
    in_pins = False
    pending = ""
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not in_pins:
                if fields[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    units = int(fields[3])
                elif fields[:1] == ["DIEAREA"]:
                    numbers = [int(field) for field in fields if field.lstrip("-").isdigit()]
                    if len(numbers) != 4:
                        raise PinError(f"{path}:{number}: die area is no rectangle: {line.strip()}")
                    die = tuple(numbers)
                elif fields[:1] == ["PINS"]:
                    declared = int(fields[1])
                    in_pins = True
                continue
            if fields[:2] == ["END", "PINS"]:
                if pending.strip():
                    raise PinError(f"{path}:{number}: unterminated pin '{pending.strip()[:60]}'")
                break
            pending += " " + line.strip()
            while ";" in pending:
                entry, pending = pending.split(";", 1)
                statements.append((number, entry.split()))
        else:
            raise PinError(f"{path}: no PINS section" if declared is None else f"{path}: no END PINS")
    if units is None or die is None:
        raise PinError(f"{path}: no UNITS or DIEAREA ahead of the pins")
    if len(statements) != declared:
        raise PinError(f"{path}: PINS declares {declared}, {len(statements)} read")
    return units, die, statements


def read_def_pins(path):
    """Return the die and each signal pin's edge, layer and position (um) from a DEF."""
    units, die, statements = def_sections(path)
    pins = {}
    supplies = []
    for number, tokens in statements:
        if len(tokens) < 2 or tokens[0] != "-":
            raise PinError(f"{path}:{number}: cannot read pin '{' '.join(tokens)[:60]}'")
        name = tokens[1]
        if "USE" in tokens and tokens[tokens.index("USE") + 1] in ("POWER", "GROUND"):
            supplies.append(name)
            continue
        layers = [index for index, token in enumerate(tokens) if token == "LAYER"]
        places = [index for index, token in enumerate(tokens) if token in ("PLACED", "FIXED", "COVER")]
        if len(layers) != 1 or len(places) != 1:
            raise PinError(f"{path}:{number}: pin {name} has {len(layers)} shapes and {len(places)} placements, one of each handled")
        shape = tokens[layers[0]:layers[0] + 10]
        place = tokens[places[0]:places[0] + 6]
        try:
            layer = shape[1]
            x0, y0, x1, y1 = (int(shape[index]) for index in (3, 4, 7, 8))
            origin_x, origin_y = int(place[2]), int(place[3])
            orientation = place[5]
        except (IndexError, ValueError):
            raise PinError(f"{path}:{number}: cannot read the shape or placement of pin {name}")
        if orientation != "N":
            raise PinError(f"{path}:{number}: pin {name} has orientation {orientation}, only N handled")
        box = (origin_x + x0, origin_y + y0, origin_x + x1, origin_y + y1)
        touching = [edge for edge, side, limit in (("west", 0, die[0]), ("south", 1, die[1]),
                                                   ("east", 2, die[2]), ("north", 3, die[3]))
                    if box[side] == limit]
        if len(touching) != 1:
            raise PinError(f"{path}:{number}: pin {name} at {box} touches {len(touching)} die edges, one wanted")
        edge = touching[0]
        middle = (box[1] + box[3]) / 2 if ALONG[edge] == "y" else (box[0] + box[2]) / 2
        pins[name] = {"edge": edge, "layer": layer, "position": middle / units}
    if not supplies:
        raise PinError(f"{path}: no supply pin, so this is no block DEF of the flow")
    die_um = tuple(value / units for value in die)
    return die_um, pins, supplies


def read_order(path):
    """Return the rows of a pin order file, checked for consistency on each edge."""
    rows = {}
    header = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = [field.strip() for field in text.split(",")]
            if header is None:
                if fields != COLUMNS:
                    raise PinError(f"{path}:{number}: columns {fields}, expected {COLUMNS}")
                header = fields
                continue
            if len(fields) != len(COLUMNS):
                raise PinError(f"{path}:{number}: {len(fields)} fields, {len(COLUMNS)} expected")
            name, edge, order, layer, position = fields
            if name in rows:
                raise PinError(f"{path}:{number}: pin {name} listed twice")
            if edge not in EDGES:
                raise PinError(f"{path}:{number}: edge {edge} of pin {name} is none of {EDGES}")
            try:
                rows[name] = {"edge": edge, "order": int(order), "layer": layer, "position": float(position)}
            except ValueError:
                raise PinError(f"{path}:{number}: order or position of pin {name} is no number")
    if not rows:
        raise PinError(f"{path}: no pins")
    for edge in EDGES:
        on_edge = sorted((row["order"], row["position"], name) for name, row in rows.items() if row["edge"] == edge)
        if [entry[0] for entry in on_edge] != list(range(1, len(on_edge) + 1)):
            raise PinError(f"{path}: orders on the {edge} edge do not run 1 to {len(on_edge)}")
        for before, after in zip(on_edge, on_edge[1:]):
            if after[1] <= before[1]:
                raise PinError(f"{path}: on the {edge} edge {after[2]} (order {after[0]}) does not lie beyond {before[2]}")
    return rows


def generate(args):
    die, pins, _ = read_def_pins(args.def_file)
    lines = [
        f"# Pin order of {args.design}, generated by scripts/pin_order.py from the floorplan DEF of the "
        f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um die, and maintained by hand since",
        "# Order counts from the south end of the west and east edges and from the west end of the south"
        " and north edges. Position is the pin's centre along its edge (um).",
        ",".join(COLUMNS),
    ]
    for edge in EDGES:
        on_edge = sorted((row["position"], name) for name, row in pins.items() if row["edge"] == edge)
        for order, (position, name) in enumerate(on_edge, 1):
            lines.append(f"{name},{edge},{order},{pins[name]['layer']},{position:.3f}")
    Path(args.order).write_text("\n".join(lines) + "\n")
    read_order(args.order)
    print(f"pin order: {len(pins)} pins written to {args.order}")
    return 0


def check(args):
    rows = read_order(args.order)
    die, pins, supplies = read_def_pins(args.def_file)
    faults = []
    for name in sorted(set(rows) - set(pins)):
        faults.append(f"{name} is in the pin order but not in the DEF")
    for name in sorted(set(pins) - set(rows)):
        faults.append(f"{name} is in the DEF but not in the pin order")
    for name in sorted(set(rows) & set(pins)):
        want, have = rows[name], pins[name]
        if want["edge"] != have["edge"] or want["layer"] != have["layer"] or abs(want["position"] - have["position"]) > 0.0005:
            faults.append(f"{name} is at {have['edge']} {have['layer']} {have['position']:.3f}, "
                          f"the pin order gives {want['edge']} {want['layer']} {want['position']:.3f}")
    print(f"pin order: {len(rows)} pins in {args.order}, {len(pins)} signal pins and "
          f"{len(supplies)} supply pins in {args.def_file}")
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        print(f"pin order failed: {len(faults)} pins differ")
        return 1
    print("pin order passed: every pin at its edge, layer and position")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("generate", help="write the pin order from a DEF")
    write.add_argument("--def", dest="def_file", required=True)
    write.add_argument("--order", required=True)
    write.add_argument("--design", default="rebec_prs")
    compare = commands.add_parser("check", help="hold a DEF's pins to the pin order")
    compare.add_argument("--def", dest="def_file", required=True)
    compare.add_argument("--order", required=True)
    args = parser.parse_args()
    try:
        return generate(args) if args.command == "generate" else check(args)
    except (PinError, OSError, UnicodeDecodeError, ValueError) as error:
        print(f"pin order: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())

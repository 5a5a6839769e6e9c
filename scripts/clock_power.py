#!/usr/bin/env python3
"""Clock share of the sign-off power, split by part of the clock network."""

import argparse
import fnmatch
import json
import math
import sys
import tomllib

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
TREE_HEADER = ["net", "driver", "cell", "sinks"]
PINS_HEADER = ["instance", "cell", "signed_internal_w", "still_internal_w", "clock_density"]

CLOCK_ROWS = [
    ("tree", "tree buffers and inverters"),
    ("gates", "clock gates"),
    ("nets", "clock nets"),
    ("register_pins", "register clock pins"),
    ("sram_pins", "SRAM clock pins"),
]
REST_ROWS = [
    ("sram", "SRAMs, Liberty"),
    ("sram_limits", "SRAMs, limits file"),
    ("register_data", "register data and leakage"),
    ("other", "combinational and other cells"),
]

# Registers timed here under the workload's activity must repeat the table.
# A few differ by up to 0.2% in release 1.0 (input slews of the database
# against the sign-off's DEF), so each may differ by 1% and the sum by 0.01 mW.
SIGNED_TOLERANCE = 1e-2
SIGNED_SUM_TOLERANCE_MW = 1e-2
TOTAL_TOLERANCE_MW = 1e-3
GROUP_TOLERANCE_MW = 1e-2

# The sign-off's own groups, each of which our parts must add up to
SIGNOFF_GROUPS = [
    ("clock_power_mw", ("tree", "gates", "nets")),
    ("sequential_power_mw", ("register_pins", "register_data")),
    ("macro_power_mw", ("sram_pins", "sram", "sram_limits")),
    ("combinational_power_mw", ("other",)),
]


class Refused(Exception):
    pass


def read_tsv(path, header):
    rows = []
    try:
        source = open(path)
    except OSError as error:
        raise Refused(f"{path}: {error.strerror}")
    with source:
        first = source.readline()
        if not first:
            raise Refused(f"{path}: empty")
        if first.rstrip("\n").split("\t") != header:
            raise Refused(f"{path}:1: header is not {' '.join(header)}")
        for number, line in enumerate(source, 2):
            if not line.endswith("\n"):
                raise Refused(f"{path}:{number}: line cut short")
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Refused(f"{path}:{number}: {len(fields)} fields, not {len(header)}")
            rows.append((number, fields))
    if not rows:
        raise Refused(f"{path}: no rows under the header")
    return rows


def number(path, line, text):
    try:
        value = float(text)
    except ValueError:
        raise Refused(f"{path}:{line}: '{text}' is not a number")
    if not math.isfinite(value):
        raise Refused(f"{path}:{line}: '{text}' is not a finite number")
    return value


def read_power(path):
    table = {}
    for line, (instance, cell, *figures) in read_tsv(path, POWER_HEADER):
        internal, switching, leakage, total = (number(path, line, text) for text in figures)
        if abs(internal + switching + leakage - total) > 1e-6 * abs(total) + 1e-15:
            raise Refused(f"{path}:{line}: parts do not add up to the total of {instance}")
        if instance in table:
            raise Refused(f"{path}:{line}: {instance} listed twice")
        table[instance] = (cell, internal, switching, leakage)
    return table


def read_tree(path, table):
    drivers = {}
    for line, (net, driver, cell, sinks) in read_tsv(path, TREE_HEADER):
        if driver not in table:
            raise Refused(f"{path}:{line}: tree driver {driver} has no row in the power table")
        if table[driver][0] != cell:
            raise Refused(f"{path}:{line}: {driver} is {cell} here and {table[driver][0]} in the power table")
        drivers[driver] = cell
    return drivers


def read_pins(path, table):
    pins = {}
    for line, (instance, cell, signed, still, density) in read_tsv(path, PINS_HEADER):
        if instance not in table:
            raise Refused(f"{path}:{line}: register {instance} has no row in the power table")
        if table[instance][0] != cell:
            raise Refused(f"{path}:{line}: {instance} is {cell} here and {table[instance][0]} in the power table")
        pins[instance] = (number(path, line, signed), number(path, line, still), number(path, line, density))
    return pins


def signoff_figures(path):
    try:
        report = json.load(open(path))
        figures = report["checks"]["power"]["figures"]
        values = {name: float(entry["value"]) for name, entry in figures.items()}
    except (OSError, ValueError, KeyError, TypeError) as error:
        raise Refused(f"{path}: no power figures ({error})")
    for name in ["power_mw"] + [group for group, _ in SIGNOFF_GROUPS]:
        if name not in values:
            raise Refused(f"{path}: the power check gives no {name}")
    return values


def macro_limits(path):
    try:
        with open(path, "rb") as source:
            return tomllib.load(source)["power"]["macro_mw"]
    except (OSError, ValueError, KeyError) as error:
        raise Refused(f"{path}: no [power] macro_mw ({error})")


def split(table, drivers, pins, limits, gate_cells):
    parts = {key: 0.0 for key, _ in CLOCK_ROWS + REST_ROWS}
    counts = {key: 0 for key in parts}

    def add(key, watts, count=True):
        parts[key] += watts * 1e3
        counts[key] += count

    for instance, (cell, internal, switching, leakage) in table.items():
        if instance in drivers:
            gate = any(fnmatch.fnmatch(cell, pattern) for pattern in gate_cells)
            add("gates" if gate else "tree", internal + leakage)
            add("nets", switching)
        elif instance in pins:
            still = pins[instance][1]
            macro = cell in limits
            add("sram_pins" if macro else "register_pins", still)
            add("sram" if macro else "register_data", internal - still + switching + leakage)
            if macro:
                add("sram_limits", limits[cell] / 1e3)
        else:
            add("other", internal + switching + leakage)
    return parts, counts


def write_summary(path, parts, counts):
    with open(path, "w") as out:
        out.write("part\tinstances\tpower_mw\n")
        for key, _ in CLOCK_ROWS + REST_ROWS:
            out.write(f"{key}\t{counts[key]}\t{parts[key]:.6f}\n")


def read_summary(path):
    rows = read_tsv(path, ["part", "instances", "power_mw"])
    return {key: (int(count), float(power)) for _, (key, count, power) in rows}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="per-instance power table of the sign-off")
    parser.add_argument("--tree", required=True, help="clock nets and their drivers")
    parser.add_argument("--pins", required=True, help="register power, as signed and with data still")
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--gate-cells", default="ICG*", help="clock gate cell patterns, with commas")
    parser.add_argument("--summary", help="write the split here")
    parser.add_argument("--baseline", help="split of another release, for a difference column")
    parser.add_argument("--name", default="this run")
    args = parser.parse_args()

    try:
        table = read_power(args.power)
        drivers = read_tree(args.tree, table)
        pins = read_pins(args.pins, table)
        figures = signoff_figures(args.report)
        limits = macro_limits(args.limits)
        baseline = read_summary(args.baseline) if args.baseline else None

        overlap = set(drivers) & set(pins)
        if overlap:
            raise Refused(f"{len(overlap)} registers also drive clock nets, e.g. {sorted(overlap)[0]}")
        if not any(any(fnmatch.fnmatch(cell, p) for p in args.gate_cells.split(",")) for cell in drivers.values()):
            raise Refused(f"no clock gate among {len(drivers)} tree drivers")

        off = [(name, signed, table[name][1]) for name, (signed, _, _) in pins.items()
               if abs(signed - table[name][1]) > SIGNED_TOLERANCE * max(table[name][1], 1e-9)]
        if off:
            name, signed, listed = max(off, key=lambda row: abs(row[1] - row[2]))
            raise Refused(f"{len(off)} registers are not timed as signed off, worst {name}: "
                          f"{signed * 1e3:.6f} mW here, {listed * 1e3:.6f} mW in the table")
        signed_mw = sum(signed for signed, _, _ in pins.values()) * 1e3
        listed_mw = sum(table[name][1] for name in pins) * 1e3
        if abs(signed_mw - listed_mw) > SIGNED_SUM_TOLERANCE_MW:
            raise Refused(f"registers timed here have {signed_mw:.4f} mW of internal power, "
                          f"{listed_mw:.4f} mW in the table")
        worst = max(abs(signed - table[name][1]) / max(abs(table[name][1]), 1e-12)
                    for name, (signed, _, _) in pins.items())

        parts, counts = split(table, drivers, pins, limits, args.gate_cells.split(","))
        for group, keys in SIGNOFF_GROUPS:
            ours = sum(parts[key] for key in keys)
            if abs(ours - figures[group]) > GROUP_TOLERANCE_MW:
                raise Refused(f"{' + '.join(keys)} give {ours:.4f} mW, the sign-off's {group} {figures[group]:.4f}")
    except Refused as error:
        print(f"clock-power: refused: {error}", file=sys.stderr)
        return 1

    table_mw = sum(internal + switching + leakage for _, internal, switching, leakage in table.values()) * 1e3
    limits_mw = parts["sram_limits"]
    signoff_mw = figures["power_mw"]
    residual = signoff_mw - table_mw - limits_mw
    clock_mw = sum(parts[key] for key, _ in CLOCK_ROWS)
    total_mw = clock_mw + sum(parts[key] for key, _ in REST_ROWS)

    print(f"Clock share of power, {args.name}")
    print()
    header = f"{'part':34} {'instances':>9} {'mW':>9} {'share':>7}"
    if baseline:
        header += f" {'change mW':>10}"
    print(header)

    def row(key, label, power, count):
        line = f"{label:34} {count:>9} {power:9.3f} {100 * power / signoff_mw:6.2f}%"
        if baseline:
            if key in baseline:
                line += f" {power - baseline[key][1]:+10.3f}"
            else:
                line += f" {power - sum(baseline[k][1] for k in key):+10.3f}"
        print(line)

    def instances(keys):
        return sum(counts[key] for key in keys if key not in ("nets", "sram_limits", "sram", "register_data"))

    for key, label in CLOCK_ROWS:
        row(key, label, parts[key], counts[key])
    clock_keys = tuple(key for key, _ in CLOCK_ROWS)
    tree_keys = ("tree", "gates", "nets", "register_pins")
    row(tree_keys, "clock, SRAM pins aside", sum(parts[key] for key in tree_keys), instances(tree_keys))
    row(clock_keys, "clock, all", clock_mw, instances(clock_keys))
    for key, label in REST_ROWS:
        row(key, label, parts[key], counts[key])
    all_keys = clock_keys + tuple(key for key, _ in REST_ROWS)
    row(all_keys, "total", total_mw, instances(all_keys))

    print()
    print(f"power table {table_mw:.3f} mW, SRAM figures of the limits file {limits_mw:.3f} mW, "
          f"sign-off {signoff_mw:.3f} mW, residual {residual:+.4f} mW")
    print(f"registers and SRAMs under the workload {signed_mw:.4f} mW internal here, "
          f"{listed_mw:.4f} mW in the table, worst register {100 * worst:.2f}% apart")
    print("sign-off groups: " + ", ".join(f"{group} {figures[group]:.3f}" for group, _ in SIGNOFF_GROUPS)
          + f", each within {GROUP_TOLERANCE_MW} mW of our parts")
    densities = [density for _, _, density in pins.values()]
    full = sum(density > 0.99 * max(densities) for density in densities)
    print(f"{len(pins)} registers and SRAMs, {full} clocked at the highest rate of "
          f"{max(densities) / 1e9:.4f} edges per ns, {densities.count(0.0)} never clocked")

    if args.summary:
        write_summary(args.summary, parts, counts)
    if abs(residual) > TOTAL_TOLERANCE_MW:
        print(f"clock-power: the parts miss the sign-off figure by {residual:+.4f} mW", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

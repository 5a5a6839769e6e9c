#!/usr/bin/env python3
"""Clock tree tables from the files of scripts/clock_tree_table.tcl."""

import argparse
import csv
import math
import os
import re
import statistics
import sys

LATE_DERATE = 1.05
EARLY_DERATE = 0.95


def fail(message):
    print(f"clock_tree_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_tsv(path, columns):
    try:
        with open(path, newline="") as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    if not rows:
        fail(f"{path} has no rows")
    missing = [name for name in columns if name not in rows[0]]
    if missing:
        fail(f"{path} lacks columns {missing}")
    return rows


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"unreadable number '{text}' in {where}")


def spread(values):
    return min(values), statistics.mean(values), max(values)


# Path report
PIN_LINE = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$")
LABEL_LINE = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(\S.*?)\s*$")
TIME_LINE = re.compile(r"^\s*(-?[0-9.]+)\s+(data arrival time|data required time)\s*$")
SLACK_LINE = re.compile(r"^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)\s*$")


def parse_paths(path, count):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    blocks = re.split(r"\n(?=Startpoint: )", text)
    paths = []
    for block in blocks:
        if not block.startswith("Startpoint: "):
            continue
        start = block.split()[1]
        end_match = re.search(r"^Endpoint: (\S+)", block, re.M)
        group_match = re.search(r"^Path Group: (\S+)", block, re.M)
        if not end_match or not group_match:
            fail(f"path without end point or group near '{block[:80]}'")
        paths.append(parse_path(start, end_match.group(1), group_match.group(1), block))
    paths = [item for item in paths if item is not None]
    paths.sort(key=lambda item: item["slack"])
    if len(paths) < count:
        fail(f"{len(paths)} register paths read, {count} wanted")
    return paths[:count]


def parse_path(start, end, group, block):
    # Only register-to-register paths of one clock are tabled here
    lines = block.splitlines()
    section = "head"
    launch = []
    data = []
    capture = []
    values = {}
    edges = 0
    for line in lines:
        if line.startswith(("Startpoint", "Endpoint", "Path Group", "Path Type", " Delay", "---")) or not line.strip():
            continue
        if line.lstrip().startswith("("):
            continue
        slack = SLACK_LINE.match(line)
        if slack:
            values["slack"] = float(slack.group(1))
            break
        timed = TIME_LINE.match(line)
        if timed:
            if timed.group(2) == "data arrival time":
                section = "after_data"
            continue
        pin = PIN_LINE.match(line)
        if pin:
            entry = (float(pin.group(1)), float(pin.group(2)), pin.group(3), pin.group(4))
            if section == "launch":
                launch.append(entry)
                if entry[2].startswith(start.replace("\\", "") + "/") or entry[2].split("/")[0] == start.split("/")[0]:
                    if entry[2].endswith(("/CLK", "/clk")) and entry[2].rsplit("/", 1)[0] == start:
                        section = "data"
            elif section == "data":
                data.append(entry)
            elif section == "capture":
                capture.append(entry)
            continue
        label = LABEL_LINE.match(line)
        if label:
            name = label.group(3)
            if name.startswith("clock ") and "(rise edge)" in name or name.startswith("clock ") and "(fall edge)" in name:
                edges += 1
                values["edge" if edges == 1 else "capture_edge"] = float(label.group(2))
                section = "launch" if edges == 1 else "capture"
            elif name == "clock source latency":
                continue
            elif name == "clock uncertainty":
                values["uncertainty"] = float(label.group(1))
            elif name == "clock reconvergence pessimism":
                values["crpr"] = float(label.group(1))
            elif name.startswith("library setup time"):
                values["setup"] = float(label.group(1))
            elif name in ("clock network delay (propagated)", "clock network delay (ideal)"):
                return None
            elif name.startswith(("input external delay", "output external delay", "max_delay", "min_delay")):
                return None
            continue
    if "slack" not in values or edges != 2 or not launch or not capture:
        return None
    if not launch[-1][2].endswith(("/CLK", "/clk")):
        return None
    launch_latency = launch[-1][1] - values["edge"]
    capture_latency = capture[-1][1] - values["capture_edge"]
    crpr = values.get("crpr", 0.0)
    cell = sum(entry[0] for entry in data if not is_input(entry))
    wire = sum(entry[0] for entry in data if is_input(entry))
    skew_loss = launch_latency - capture_latency - crpr
    raw_skew = launch_latency / LATE_DERATE - capture_latency / EARLY_DERATE
    common = common_cell(launch, capture)
    return {
        "start": start, "end": end, "group": group, "slack": values["slack"],
        "cell": cell, "wire": wire, "launch": launch_latency, "capture": capture_latency,
        "crpr": crpr, "uncertainty": values.get("uncertainty", 0.0), "setup": values.get("setup", 0.0),
        "skew_loss": skew_loss, "raw_skew": raw_skew, "derate_loss": skew_loss - raw_skew,
        "launch_pin": launch[-1][2], "capture_pin": capture[-1][2],
        "launch_cells": clock_cells(launch), "capture_cells": clock_cells(capture), "common": common,
    }


def is_input(entry):
    pin = entry[2].rsplit("/", 1)[-1] if "/" in entry[2] else ""
    return not (pin in OUTPUT_PINS or pin.startswith("rd_out"))


OUTPUT_PINS = {"Y", "Q", "QN", "CON", "SN", "GCLK"}


def clock_cells(points):
    return [entry[2].rsplit("/", 1)[0] for entry in points if not is_input(entry) and "/" in entry[2]]


def common_cell(launch, capture):
    launch_cells = clock_cells(launch)
    capture_cells = clock_cells(capture)
    common = "port"
    depth = 0
    for left, right in zip(launch_cells, capture_cells):
        if left != right:
            break
        common = left
        depth += 1
    return common, depth


def unit_of(pin):
    name = pin.replace("\\", "")
    name = name.rsplit("/", 1)[0]
    return name.rsplit(".", 1)[0] if "." in name else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("prefix")
    parser.add_argument("--paths", type=int, default=200)
    parser.add_argument("--skew-bound", type=float, default=30.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--write-pairs", help="file for the clock pins of the worst paths, for another tree")
    args = parser.parse_args()

    cells = read_tsv(args.prefix + ".cells.tsv", ["clock", "instance", "master", "kind", "level", "branch", "fanout", "x", "y",
                                                   "input_late", "output_late"])
    sinks = read_tsv(args.prefix + ".sinks.tsv", ["clock", "pin", "master", "kind", "level", "branch", "driver", "x", "y",
                                                  "late", "early"])
    lines = []
    out = lines.append

    out(f"Clock tree at the slow corner ({args.prefix})")
    out("")
    out("Sinks by clock and class: levels (cells from the port) and late insertion delay (ps)")
    out(f"{'clock':9} {'class':17} {'sinks':>6} {'lvl min':>7} {'lvl max':>7} {'lvl mean':>8} {'ins min':>8} {'ins mean':>8} {'ins max':>8}")
    classes = {}
    for row in sinks:
        if row["late"] == "NA":
            continue
        if row["kind"] == "sram":
            group = "SRAM taps"
        elif row["kind"] == "register":
            group = "gated registers" if row["branch"] != "none" else "ungated registers"
        else:
            group = row["kind"]
        classes.setdefault((row["clock"], group), []).append(row)
    if not classes:
        fail("no timed sink")
    for (clock, group), rows in sorted(classes.items()):
        levels = [int(row["level"]) for row in rows]
        late = [number(row["late"], "sinks") for row in rows]
        out(f"{clock:9} {group:17} {len(rows):6d} {min(levels):7d} {max(levels):7d} {statistics.mean(levels):8.2f} "
            f"{min(late):8.1f} {statistics.mean(late):8.1f} {max(late):8.1f}")
    registers = [number(row["late"], "sinks") for row in sinks if row["kind"] == "register" and row["clock"] == "core_clk"
                 and row["late"] != "NA"]
    register_levels = [int(row["level"]) for row in sinks if row["kind"] == "register" and row["clock"] == "core_clk"]
    out("")
    out(f"core_clk register clock mean (late, SS): {statistics.mean(registers):.1f} ps, levels mean "
        f"{statistics.mean(register_levels):.2f}, max {max(register_levels)}")

    # Levels of the tree itself
    out("")
    out("Tree cells by level, core_clk: count, masters, mean output arrival (ps) and mean fanout")
    by_level = {}
    for row in cells:
        if row["clock"] != "core_clk":
            continue
        by_level.setdefault(int(row["level"]), []).append(row)
    for level in sorted(by_level):
        rows = by_level[level]
        masters = {}
        for row in rows:
            key = row["master"].replace("_ASAP7_75t", "")
            masters[key] = masters.get(key, 0) + 1
        arrivals = [number(row["output_late"], "cells") for row in rows if row["output_late"] != "NA"]
        fanouts = [int(row["fanout"]) for row in rows]
        master_text = ", ".join(f"{name} {count}" for name, count in sorted(masters.items(), key=lambda item: -item[1]))
        out(f"  level {level:2d} {len(rows):5d} cells, arrival {statistics.mean(arrivals) if arrivals else float('nan'):6.1f}, "
            f"fanout {statistics.mean(fanouts):5.1f}: {master_text}")

    # Clock gates and their subtrees
    gates = {row["instance"]: row for row in cells if row["kind"] == "gate"}
    members = {}
    for row in sinks:
        if row["branch"] != "none" and row["late"] != "NA":
            members.setdefault(row["branch"], []).append(row)
    out("")
    out(f"Clock gates: {len(gates)}; gated sinks {sum(len(rows) for rows in members.values())}")
    gate_rows = []
    for name, gate in gates.items():
        rows = members.get(name, [])
        if not rows:
            continue
        xs = [number(row["x"], "sinks") for row in rows]
        ys = [number(row["y"], "sinks") for row in rows]
        cx, cy = statistics.mean(xs), statistics.mean(ys)
        distance = abs(number(gate["x"], "cells") - cx) + abs(number(gate["y"], "cells") - cy)
        diameter = (max(xs) - min(xs)) + (max(ys) - min(ys))
        late = [number(row["late"], "sinks") for row in rows]
        levels = [int(row["level"]) - int(gate["level"]) for row in rows]
        gate_rows.append({"gate": name, "unit": name.rsplit(".", 2)[0] if name.count(".") >= 2 else "top",
                          "level": int(gate["level"]), "input": number(gate["input_late"], "cells"),
                          "sinks": len(rows), "distance": distance, "diameter": diameter,
                          "late_min": min(late), "late_mean": statistics.mean(late), "late_max": max(late),
                          "below_min": min(levels), "below_max": max(levels)})
    if gate_rows:
        out(f"  gate level {spread([row['level'] for row in gate_rows])[0]:.0f} to {spread([row['level'] for row in gate_rows])[2]:.0f}, "
            f"gate input arrival {min(row['input'] for row in gate_rows):.1f} to {max(row['input'] for row in gate_rows):.1f} ps, "
            f"levels below a gate {min(row['below_min'] for row in gate_rows)} to {max(row['below_max'] for row in gate_rows)}")
        distances = sorted(row["distance"] for row in gate_rows)
        out(f"  gate to its sinks' centroid: median {statistics.median(distances):.1f} um, 90th percentile "
            f"{distances[int(0.9 * (len(distances) - 1))]:.1f}, max {distances[-1]:.1f}")
        out("")
        out("Gated branches by unit: gates, sinks, spread of the branch means and of all their sinks (ps)")
        units = {}
        for row in gate_rows:
            units.setdefault(row["unit"], []).append(row)
        out(f"  {'unit':58} {'gates':>5} {'sinks':>6} {'mean lo':>8} {'mean hi':>8} {'sink lo':>8} {'sink hi':>8}")
        for unit, rows in sorted(units.items(), key=lambda item: -(max(r['late_mean'] for r in item[1]) - min(r['late_mean'] for r in item[1]))):
            out(f"  {unit[:58]:58} {len(rows):5d} {sum(r['sinks'] for r in rows):6d} {min(r['late_mean'] for r in rows):8.1f} "
                f"{max(r['late_mean'] for r in rows):8.1f} {min(r['late_min'] for r in rows):8.1f} {max(r['late_max'] for r in rows):8.1f}")
        out("")
        out("Gates farthest from their sinks (um) and their branch")
        out(f"  {'gate':70} {'sinks':>5} {'dist':>6} {'span':>6} {'in':>6} {'mean':>6} {'below':>5}")
        for row in sorted(gate_rows, key=lambda item: -item["distance"])[:12]:
            out(f"  {row['gate'][:70]:70} {row['sinks']:5d} {row['distance']:6.1f} {row['diameter']:6.1f} {row['input']:6.1f} "
                f"{row['late_mean']:6.1f} {row['below_min']}-{row['below_max']}")

    # Worst setup paths
    paths = parse_paths(args.prefix + ".paths.rpt", args.paths)
    sink_branch = {row["pin"].replace("\\", "").rsplit("/", 1)[0]: row["branch"] for row in sinks}

    def branch(name):
        return sink_branch.get(name.replace("\\", ""), "?")

    out("")
    out(f"Worst {len(paths)} setup end points (register to register), composition (ps)")
    out("  skew loss = launch latency - capture latency - CRPR; raw skew = the same without the derates;"
        " derate loss = skew loss - raw skew")
    keys = ["slack", "cell", "wire", "launch", "capture", "crpr", "skew_loss", "raw_skew", "derate_loss"]
    out(f"  {'':8} " + " ".join(f"{key:>11}" for key in keys))
    for label, function in (("min", min), ("mean", statistics.mean), ("max", max)):
        out(f"  {label:8} " + " ".join(f"{function([item[key] for item in paths]):11.1f}" for key in keys))
    depths = [item["common"][1] for item in paths]
    late_launch = [item for item in paths if item["raw_skew"] > args.skew_bound]
    loss_over = [item for item in paths if item["skew_loss"] > args.skew_bound]
    same_branch = [item for item in paths if branch(item["start"]) == branch(item["end"])]
    out(f"  common point depth (cells shared from the port): min {min(depths)}, mean {statistics.mean(depths):.2f}, max {max(depths)}")
    out(f"  paths within one branch {len(same_branch)}, across branches {len(paths) - len(same_branch)}")
    out(f"  paths whose raw skew (late launch) exceeds {args.skew_bound:.0f} ps: {len(late_launch)}; "
        f"whose skew loss with derates exceeds it: {len(loss_over)}")
    gate_pins = {name.replace("\\", "") + "/CLK" for name in gates}

    def end_class(item):
        pin = item["capture_pin"].replace("\\", "")
        if pin in gate_pins:
            return "gating check"
        if pin.endswith("/clk"):
            return "SRAM input"
        return "register"

    classes_over = {}
    for item in late_launch:
        classes_over[end_class(item)] = classes_over.get(end_class(item), 0) + 1
    out("  of those over the bound by raw skew: " + (", ".join(f"{count} at {name}s" for name, count in sorted(classes_over.items())) or "none")
        + (f"; register ends by at most {max(item['raw_skew'] for item in late_launch if end_class(item) == 'register') - args.skew_bound:.1f} ps"
           if any(end_class(item) == "register" for item in late_launch) else ""))
    classes_loss = {}
    for item in loss_over:
        classes_loss[end_class(item)] = classes_loss.get(end_class(item), 0) + 1
    out("  of those over the bound by skew loss: " + (", ".join(f"{count} at {name}s" for name, count in sorted(classes_loss.items())) or "none"))
    out("")
    out("Worst 15 of them")
    out(f"  {'slack':>6} {'cell':>6} {'wire':>5} {'launch':>7} {'capt':>7} {'crpr':>5} {'skew':>6} {'raw':>6} {'derate':>6} {'cmn':>3}  start -> end")
    for item in paths[:15]:
        out(f"  {item['slack']:6.1f} {item['cell']:6.1f} {item['wire']:5.1f} {item['launch']:7.1f} {item['capture']:7.1f} "
            f"{item['crpr']:5.1f} {item['skew_loss']:6.1f} {item['raw_skew']:6.1f} {item['derate_loss']:6.1f} {item['common'][1]:3d}  "
            f"{item['start'][-45:]} -> {item['end'][-45:]}")
    out("")
    out("Branch pairs among them (launch branch -> capture branch): paths, mean raw skew, mean skew loss")
    pairs = {}
    for item in paths:
        pairs.setdefault((branch(item["start"]), branch(item["end"])), []).append(item)
    for (left, right), rows in sorted(pairs.items(), key=lambda item: -len(item[1]))[:15]:
        out(f"  {len(rows):4d} {statistics.mean(r['raw_skew'] for r in rows):7.1f} {statistics.mean(r['skew_loss'] for r in rows):7.1f}  "
            f"{left[-50:]} -> {right[-50:]}")

    if args.write_pairs:
        with open(args.write_pairs, "w") as handle:
            for item in paths:
                handle.write(f"{item['launch_pin']}\t{item['capture_pin']}\n")

    pairs_file = args.prefix + ".pairs.tsv"
    if os.path.exists(pairs_file):
        rows = read_tsv(pairs_file, ["start", "end", "launch_late", "capture_early", "crpr", "common_depth"])
        losses = []
        gating_losses = []
        gate_names = {name.replace("\\", "") for name in gates}
        for row in rows:
            if "NA" in (row["launch_late"], row["capture_early"]):
                fail(f"untimed clock pin in pair {row['start']} {row['end']}")
            late = number(row["launch_late"], "pairs")
            early = number(row["capture_early"], "pairs")
            crpr = number(row["crpr"], "pairs")
            loss = late - early - crpr
            raw = late / LATE_DERATE - early / EARLY_DERATE
            entry = (loss, raw, loss - raw, int(row["common_depth"]))
            if row["end"].replace("\\", "").rsplit("/", 1)[0] in gate_names:
                gating_losses.append(entry)
            else:
                losses.append(entry)
        out("")
        out(f"The {len(rows)} register pairs of the reference table on this tree (ps), "
            f"{len(gating_losses)} of them gating checks at a clock gate's enable and listed apart")
        for index, label in enumerate(("skew loss", "raw skew", "derate loss", "common depth")):
            values = [item[index] for item in losses]
            out(f"  {label:12} min {min(values):7.1f}  mean {statistics.mean(values):7.1f}  max {max(values):7.1f}")
        out(f"  pairs losing more than {args.skew_bound:.0f} ps: {sum(1 for item in losses if item[0] > args.skew_bound)}")
        if gating_losses:
            values = [item[0] for item in gating_losses]
            out(f"  gating checks: skew loss min {min(values):.1f}, mean {statistics.mean(values):.1f}, max {max(values):.1f}")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()

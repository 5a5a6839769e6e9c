#!/usr/bin/env python3
"""Prepare the scan shift simulation of a stitched netlist from its chain record."""

import argparse
import json
import re
import sys
from pathlib import Path

VT_SUFFIX = re.compile(r"^( [A-Za-z0-9_]+_ASAP7_75t_)(SL|L|R) ")
INSTANCE = re.compile(r"^ ([A-Za-z0-9_]+) (\\\S+|[A-Za-z0-9_$\[\]]+) +\(")
MODULE = re.compile(r"^\s*module\s+([A-Za-z0-9_]+)", re.MULTILINE)
SCAN_INPUT = re.compile(r"\.SI\(([^()]*)\)")


class ScanError(Exception):
    pass


def read_chains(record_path, order_path):
    record = json.loads(Path(record_path).read_text())
    chains = sorted(record["chains"], key=lambda chain: chain["chain"])
    if [chain["chain"] for chain in chains] != list(range(len(chains))) or not chains:
        raise ScanError(f"{record_path}: chains are not numbered 0 to {len(chains) - 1}")

    order = {chain["chain"]: [] for chain in chains}
    for number, line in enumerate(Path(order_path).read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 3 or not fields[0].isdigit() or not fields[1].isdigit():
            raise ScanError(f"{order_path}:{number}: cannot read '{line}'")
        chain, index, name = int(fields[0]), int(fields[1]), fields[2].replace("\\", "")
        if chain not in order or index != len(order[chain]):
            raise ScanError(f"{order_path}:{number}: flop {index} of chain {chain} is out of order")
        order[chain].append(name)

    for chain in chains:
        flops = order[chain["chain"]]
        expected_ends = [chain["first"].replace("\\", ""), chain["last"].replace("\\", "")]
        if len(flops) != chain["length"]:
            raise ScanError(f"chain {chain['chain']}: record gives {chain['length']} flops, order lists {len(flops)}")
        if [flops[0], flops[-1]] != expected_ends:
            raise ScanError(f"chain {chain['chain']}: ends in the order differ from the record")
        if chain["scan_in"] != f"test_si[{chain['chain']}]" or chain["scan_out"] != f"test_so[{chain['chain']}]":
            raise ScanError(f"chain {chain['chain']}: ports {chain['scan_in']} and {chain['scan_out']} are unexpected")
        if chain["clock"] not in ("core_clk", "fab_clk"):
            raise ScanError(f"chain {chain['chain']}: unknown clock {chain['clock']}")
    return chains, order


def model_modules(paths):
    modules = set()
    for path in paths:
        modules.update(MODULE.findall(Path(path).read_text(errors="replace")))
    return modules


def rewrite_netlist(source, target, flops, swap):
    """Copy the netlist with every cell at RVT, optionally swapping two SI nets."""
    lines = Path(source).read_text().splitlines(keepends=True)
    masters = {}
    instances = set()
    swap_lines = {}
    current = None

    for number, line in enumerate(lines):
        line = VT_SUFFIX.sub(r"\1R ", line)
        lines[number] = line
        match = INSTANCE.match(line)
        if match and match.group(1) not in ("input", "output", "wire", "inout", "module"):
            name = match.group(2).lstrip("\\")
            masters[match.group(1)] = masters.get(match.group(1), 0) + 1
            instances.add(name)
            current = name
        if swap and current in swap and ".SI(" in line:
            swap_lines[current] = number

    missing = [name for name in flops if name not in instances]
    if missing:
        raise ScanError(f"{len(missing)} chain flops are not in the netlist, first {missing[0]}")

    if swap:
        if len(swap_lines) != 2:
            raise ScanError("the flops to swap have no SI connection in the netlist")
        first, second = (swap_lines[name] for name in swap)
        first_net = SCAN_INPUT.search(lines[first]).group(1)
        second_net = SCAN_INPUT.search(lines[second]).group(1)
        lines[first] = SCAN_INPUT.sub(lambda _: f".SI({second_net})", lines[first])
        lines[second] = SCAN_INPUT.sub(lambda _: f".SI({first_net})", lines[second])
        print(f"scan shift: SI nets swapped: {swap[0]} now on {second_net}, {swap[1]} now on {first_net}")

    Path(target).write_text("".join(lines))
    return masters


def write_parameters(path, chains):
    def values(items):
        return ", ".join(str(item) for item in items)

    Path(path).write_text(
        f"localparam int CHAINS = {len(chains)};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{values(c['length'] for c in chains)}}};\n"
        f"localparam bit CHAIN_INVERTING [CHAINS] = '{{{values(int(c['inverting']) for c in chains)}}};\n"
        f"localparam bit CHAIN_ON_FABRIC [CHAINS] = '{{{values(int(c['clock'] == 'fab_clk') for c in chains)}}};\n"
    )


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--record", required=True, help="scan_chains.json")
    parser.add_argument("--order", required=True, help="scan_chains.order")
    parser.add_argument("--cell-models", nargs="+", required=True)
    parser.add_argument("--macro-models", nargs="*", default=[])
    parser.add_argument("--bench", required=True)
    parser.add_argument("--out", required=True, help="folder for the netlist copy, parameters and file list")
    parser.add_argument("--swap", metavar="CHAIN:FIRST:SECOND",
                        help="swap the SI nets of two flops of a chain, by position")
    args = parser.parse_args()

    try:
        chains, order = read_chains(args.record, args.order)
        swap = None
        if args.swap:
            chain, first, second = (int(field) for field in args.swap.split(":"))
            swap = (order[chain][first], order[chain][second])

        out = Path(args.out)
        out.mkdir(parents=True, exist_ok=True)
        flops = [name for chain in chains for name in order[chain["chain"]]]
        masters = rewrite_netlist(args.netlist, out / "netlist.v", flops, swap)

        # Every cell needs a model
        known = model_modules(args.cell_models + args.macro_models)
        unmodelled = sorted(master for master in masters if master not in known)
        if unmodelled:
            raise ScanError(f"no model for {', '.join(unmodelled)}")

        write_parameters(out / "scan_chains.svh", chains)
        files = [f"+incdir+{out}"] + args.cell_models + args.macro_models + [str(out / "netlist.v"), args.bench]
        (out / "files.f").write_text("\n".join(files) + "\n")
    except (ScanError, OSError, KeyError, ValueError, IndexError, json.JSONDecodeError) as error:
        print(f"scan shift: {error}", file=sys.stderr)
        return 1

    lengths = ", ".join(f"{c['chain']}:{c['length']}{'i' if c['inverting'] else ''}" for c in chains)
    print(f"scan shift: {len(chains)} chains, {len(flops)} flops, {sum(masters.values())} cells "
          f"of {len(masters)} kinds (lengths {lengths}, i = inverting)")
    return 0


if __name__ == "__main__":
    sys.exit(main())

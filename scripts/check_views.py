#!/usr/bin/env python3
"""Hand-off views of a block held to its netlist and its constraints."""

import argparse
import re
import sys

SETUP = {"setup_rising", "setup_falling"}
HOLD = {"hold_rising", "hold_falling"}
CLOCK_TO_OUTPUT = {"rising_edge", "falling_edge"}
# Insertion delay of the clock tree, which has no related pin
CLOCK_TREE = {"min_clock_tree_path", "max_clock_tree_path"}


class ViewError(Exception):
    pass


# LEF

def read_lef_pins(path):
    """Return {pin: (direction, use)} of the one macro in an abstract LEF."""
    pins = {}
    macros = []
    current = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macros.append(fields[1])
            elif fields[0] == "PIN" and len(fields) == 2:
                if current is not None:
                    raise ViewError(f"{path}:{number}: PIN {fields[1]} opens inside PIN {current}")
                current = fields[1]
                if current in pins:
                    raise ViewError(f"{path}:{number}: PIN {current} twice")
                pins[current] = [None, None]
            elif current is not None and fields[0] in ("DIRECTION", "USE"):
                if len(fields) != 3 or fields[2] != ";":
                    raise ViewError(f"{path}:{number}: cannot read '{line.strip()}' of PIN {current}")
                pins[current][0 if fields[0] == "DIRECTION" else 1] = fields[1]
            elif fields[0] == "END" and len(fields) == 2 and fields[1] == current:
                current = None
    if len(macros) != 1:
        raise ViewError(f"{path}: {len(macros)} macros, one expected")
    if current is not None:
        raise ViewError(f"{path}: PIN {current} never ends")
    missing = [name for name, (direction, _) in pins.items() if direction is None]
    if missing:
        raise ViewError(f"{path}: pins without a direction, such as {missing[:3]}")
    return {name: (direction, use or "SIGNAL") for name, (direction, use) in pins.items()}


# Verilog

def read_netlist_ports(path, top):
    """Return {port bit: direction} of the top module of a flat netlist."""
    text = open(path).read()
    start = re.search(rf"^module\s+{re.escape(top)}\s*\(", text, re.M)
    if not start:
        raise ViewError(f"{path}: no module {top}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end if end >= 0 else len(text)]
    header, _, declarations = body.partition(");")
    listed = [name.strip() for name in header.split(",") if name.strip()]
    ports = {}
    for statement in declarations.split(";"):
        match = re.match(r"\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?(.+)$", statement, re.S)
        if not match:
            continue
        direction = {"input": "INPUT", "output": "OUTPUT", "inout": "INOUT"}[match.group(1)]
        for name in (item.strip() for item in match.group(5).split(",")):
            if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
                raise ViewError(f"{path}: cannot read port declaration '{statement.strip()[:60]}'")
            if name not in listed:
                raise ViewError(f"{path}: {name} is declared but not in the port list of {top}")
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    declared = {re.sub(r"\[\d+\]$", "", port) for port in ports}
    undeclared = [name for name in listed if name not in declared]
    if undeclared:
        raise ViewError(f"{path}: ports of {top} without a direction, such as {undeclared[:3]}")
    return ports


# Liberty

TOKEN = re.compile(r'\s+|/\*.*?\*/|\\[ \t]*\r?\n|"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def liberty_tokens(path):
    text = open(path).read()
    position = 0
    tokens = []
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ViewError(f"{path}:{line}: cannot read '{text[position:position + 40]}'")
        token = match.group(0)
        if not (token.isspace() or token.startswith("/*") or token.startswith("\\")):
            tokens.append((token, position))
        position = match.end()
    return text, tokens


def read_liberty(path):
    """Return the groups of a Liberty file as nested dicts (type, args, attributes, groups)."""
    text, tokens = liberty_tokens(path)
    index = 0

    def fail(message, at):
        line = text.count("\n", 0, tokens[min(at, len(tokens) - 1)][1]) + 1
        raise ViewError(f"{path}:{line}: {message}")

    def expect(token):
        nonlocal index
        if index >= len(tokens) or tokens[index][0] != token:
            fail(f"'{token}' expected", index)
        index += 1

    def statements(closing):
        nonlocal index
        group = {"attributes": {}, "groups": []}
        while True:
            if index >= len(tokens):
                if closing:
                    fail("the file ends inside a group", index - 1)
                return group
            name = tokens[index][0]
            if name == "}":
                if not closing:
                    fail("'}' without a group", index)
                index += 1
                return group
            index += 1
            if index >= len(tokens):
                fail(f"the file ends after '{name}'", index - 1)
            mark = tokens[index][0]
            if mark == ":":
                index += 1
                value = []
                while index < len(tokens) and tokens[index][0] != ";":
                    if tokens[index][0] in "{}":
                        fail(f"attribute {name} does not end", index)
                    value.append(tokens[index][0])
                    index += 1
                expect(";")
                group["attributes"][name] = " ".join(value).strip('"')
            elif mark == "(":
                index += 1
                args = []
                while index < len(tokens) and tokens[index][0] != ")":
                    if tokens[index][0] != ",":
                        args.append(tokens[index][0].strip('"'))
                    index += 1
                expect(")")
                if index < len(tokens) and tokens[index][0] == "{":
                    index += 1
                    child = statements(True)
                    child["type"], child["args"] = name, args
                    group["groups"].append(child)
                elif index < len(tokens) and tokens[index][0] == ";":
                    index += 1
                    group["attributes"].setdefault(name, args)
                else:
                    fail(f"'{{' or ';' expected after {name}(...)", index)
            else:
                fail(f"cannot read statement '{name} {mark}'", index)

    top = statements(False)
    libraries = [group for group in top["groups"] if group["type"] == "library"]
    if len(libraries) != 1 or len(top["groups"]) != 1 or top["attributes"]:
        raise ViewError(f"{path}: one library group expected")
    return libraries[0]


def liberty_pins(library, cell_name):
    cells = [group for group in library["groups"] if group["type"] == "cell" and group["args"] == [cell_name]]
    if len(cells) != 1:
        raise ViewError(f"library {library['args']}: {len(cells)} cells named {cell_name}")
    pins = {}

    def collect(group):
        for child in group["groups"]:
            if child["type"] == "bus":
                collect(child)
            elif child["type"] == "pin":
                for name in child["args"]:
                    arcs = set()
                    for timing in (entry for entry in child["groups"] if entry["type"] == "timing"):
                        related = timing["attributes"].get("related_pin")
                        kind = timing["attributes"].get("timing_type", "combinational")
                        if related is None:
                            if kind not in CLOCK_TREE:
                                raise ViewError(f"pin {name}: a {kind} timing group without related_pin")
                            continue
                        for clock in related.split():
                            arcs.add((clock, kind))
                    pins[name] = {"direction": child["attributes"].get("direction", group["attributes"].get("direction")),
                                  "clock": child["attributes"].get("clock") == "true", "arcs": arcs}

    collect(cells[0])
    return pins


# SDC written by the timer

def sdc_commands(path):
    """Yield (line number, command) with continuation lines joined."""
    pending, first = "", None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.rstrip("\n")
            if first is None:
                if not text.strip() or text.lstrip().startswith("#"):
                    continue
                first = number
            if text.endswith("\\"):
                pending += text[:-1] + " "
                continue
            yield first, pending + text
            pending, first = "", None
    if pending:
        raise ViewError(f"{path}: the file ends inside a command")


def read_port_constraints(path):
    """Return clocks by source port, input and output clocks by port, and ports held by case analysis."""
    clocks, inputs, outputs, constants = {}, {}, {}, set()
    for number, command in sdc_commands(path):
        verb = command.split()[0]
        ports = re.findall(r"\[get_ports \{([^}]*)\}\]", command)
        if verb == "create_clock":
            name = re.search(r"-name (\S+)", command)
            if not name or len(ports) != 1:
                raise ViewError(f"{path}:{number}: cannot read the clock of '{command[:80]}'")
            clocks[ports[0]] = name.group(1)
        elif verb in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{([^}]*)\}\]", command)
            if not clock or not ports:
                raise ViewError(f"{path}:{number}: cannot read the clock and ports of '{command[:80]}'")
            table = inputs if verb == "set_input_delay" else outputs
            for port in ports:
                table.setdefault(port, set()).add(clock.group(1))
        elif verb == "set_case_analysis":
            if not ports:
                raise ViewError(f"{path}:{number}: cannot read the ports of '{command[:80]}'")
            constants.update(ports)
    if not clocks or not inputs or not outputs:
        raise ViewError(f"{path}: {len(clocks)} clocks, {len(inputs)} inputs and {len(outputs)} outputs with delays")
    return clocks, inputs, outputs, constants


# Checks

def check_lef(args):
    lef = read_lef_pins(args.lef)
    netlist = read_netlist_ports(args.netlist, args.top)
    supplies = sorted(name for name, (_, use) in lef.items() if use in ("POWER", "GROUND"))
    signals = {name: direction for name, (direction, use) in lef.items() if use not in ("POWER", "GROUND")}
    faults = [f"{name}: port of the netlist without a LEF pin" for name in sorted(set(netlist) - set(signals))]
    faults += [f"{name}: LEF pin without a port in the netlist" for name in sorted(set(signals) - set(netlist))]
    faults += [f"{name}: {signals[name]} in the LEF, {netlist[name]} in the netlist"
               for name in sorted(set(signals) & set(netlist)) if signals[name] != netlist[name]]
    if not supplies:
        faults.append("no supply pin in the LEF")
    print(f"lef pins: {len(signals)} signal pins and supplies {', '.join(supplies)} in {args.lef}, "
          f"{len(netlist)} port bits in {args.netlist}")
    return report("lef pins", faults, "every netlist port is a LEF pin of the same direction")


def unread_inputs(path, ports):
    """Return the ports among these that no instance or assignment of the netlist reads."""
    text = open(path).read()
    return {port for port in ports
            if not re.search(rf"\(\s*{re.escape(port)}\s*\)|=\s*{re.escape(port)}\s*;", text)}


def check_liberty(args):
    clocks, inputs, outputs, constants = read_port_constraints(args.sdc)
    faults = []
    unread = unread_inputs(args.netlist, set(inputs) - constants)
    for path in args.liberty:
        library = read_liberty(path)
        pins = liberty_pins(library, args.top)
        found = []
        for port, clock in sorted(clocks.items()):
            if port not in pins or not pins[port]["clock"]:
                faults.append(f"{path}: {port} (clock {clock}) is no clock pin of the model")
        for port, port_clocks in sorted(inputs.items()):
            pin = pins.get(port)
            if port in constants or (port in unread and pin is not None and not pin["arcs"]):
                continue
            if pin is None or pin["direction"] != "input":
                faults.append(f"{path}: constrained input {port} is no input pin of the model")
                continue
            for clock in sorted(port_clocks):
                source = next((name for name, label in clocks.items() if label == clock), None)
                kinds = {kind for related, kind in pin["arcs"] if related == source}
                if not kinds & SETUP or not kinds & HOLD:
                    faults.append(f"{path}: input {port} has {'no setup' if not kinds & SETUP else 'no hold'} arc to {clock}")
                else:
                    found.append(port)
        for port, port_clocks in sorted(outputs.items()):
            pin = pins.get(port)
            if pin is None or pin["direction"] != "output":
                faults.append(f"{path}: constrained output {port} is no output pin of the model")
                continue
            for clock in sorted(port_clocks):
                source = next((name for name, label in clocks.items() if label == clock), None)
                if not {kind for related, kind in pin["arcs"] if related == source} & CLOCK_TO_OUTPUT:
                    faults.append(f"{path}: output {port} has no clock-to-output arc from {clock}")
        print(f"liberty arcs: {path}: {len(pins)} pins, {len(set(found))} inputs with setup and hold arcs, "
              f"{len(outputs)} outputs, {len(constants & set(inputs))} inputs held by case analysis, "
              f"unread: {', '.join(sorted(unread)) or 'none'}")
    return report("liberty arcs", faults, "every constrained port has its arcs in every model")


# Arc values of timing models

TABLES = {"cell_rise", "cell_fall", "rise_constraint", "fall_constraint"}
# Arcs whose earliest figure matters; the others keep their latest
EARLY = HOLD | {"min_clock_tree_path"}


def arc_values(library, cell_name):
    """Return {(pin, related pin, timing type, table): value} with each table's first entry,
    the smallest input slew and load, taken over every timing group of that arc."""
    cells = [group for group in library["groups"] if group["type"] == "cell" and group["args"] == [cell_name]]
    if len(cells) != 1:
        raise ViewError(f"library {library['args']}: {len(cells)} cells named {cell_name}")
    values = {}

    def collect(group):
        for child in group["groups"]:
            if child["type"] == "bus":
                collect(child)
            elif child["type"] == "pin":
                for timing in (entry for entry in child["groups"] if entry["type"] == "timing"):
                    kind = timing["attributes"].get("timing_type", "combinational")
                    related = timing["attributes"].get("related_pin", "")
                    for table in (entry for entry in timing["groups"] if entry["type"] in TABLES):
                        rows = table["attributes"].get("values")
                        if not rows:
                            raise ViewError(f"pin {child['args']}: {kind} {table['type']} has no values")
                        first = float(rows[0].split(",")[0])
                        for name in child["args"]:
                            key = (name, related, kind, table["type"])
                            if key in values:
                                first = min(first, values[key]) if kind in EARLY else max(first, values[key])
                            values[key] = first

    collect(cells[0])
    if not values:
        raise ViewError(f"library {library['args']}: no timing tables")
    return values


def check_corners(args):
    """Clock-to-output and clock insertion rise from the fast to the typical to the slow model."""
    models = [(name, arc_values(read_liberty(path), args.top)) for name, path in
              (("fast", args.fast), ("typical", args.typical), ("slow", args.slow))]
    faults = []
    keys = set(models[0][1])
    for name, values in models[1:]:
        if set(values) != keys:
            faults.append(f"the {name} model has {len(set(values) ^ keys)} arcs that the fast model has not, or the reverse")
    timed = sorted(key for key in keys if key[2] in CLOCK_TO_OUTPUT | CLOCK_TREE)
    ratios = []
    for key in timed:
        figures = [values.get(key) for _, values in models]
        if None in figures:
            continue
        if not figures[0] < figures[1] < figures[2]:
            faults.append(f"{key[0]} {key[2]} {key[3]} from {key[1] or 'the clock'}: "
                          f"fast {figures[0]:.1f}, typical {figures[1]:.1f}, slow {figures[2]:.1f} ps")
        elif figures[0] > 0:
            ratios.append(figures[2] / figures[0])
    if not timed:
        faults.append("no clock-to-output arc to compare")
    if ratios:
        print(f"model corners: {len(timed)} clock-to-output and insertion arcs, slow over fast "
              f"{min(ratios):.2f} to {max(ratios):.2f}")
    return report("model corners", faults, "every clock-to-output and insertion arc is fastest in the fast model "
                  "and slowest in the slow one")


def compare_models(args):
    """Arc by arc, the other model less the base model, summed up by arc type."""
    base = arc_values(read_liberty(args.base), args.top)
    other = arc_values(read_liberty(args.other), args.top)
    faults = [f"arc {' '.join(key)} is only in the {'base' if key in base else 'other'} model"
              for key in sorted(set(base) ^ set(other))]
    groups = {"setup": SETUP, "hold": HOLD, "clock to output": CLOCK_TO_OUTPUT, "clock insertion": CLOCK_TREE}
    print(f"models compared: {args.other} less {args.base}, first table entry of each arc, ps")
    print(f"{'arcs':<16} {'count':>6} {'min':>8} {'mean':>8} {'max':>8}  worst")
    for label, kinds in groups.items():
        deltas = sorted((other[key] - base[key], key) for key in set(base) & set(other) if key[2] in kinds)
        if not deltas:
            faults.append(f"no {label} arc in the models")
            continue
        worst = max(deltas, key=lambda item: abs(item[0]))
        mean = sum(delta for delta, _ in deltas) / len(deltas)
        print(f"{label:<16} {len(deltas):>6} {deltas[0][0]:>8.1f} {mean:>8.1f} {deltas[-1][0]:>8.1f}  "
              f"{worst[1][0]} {worst[1][3]} ({base[worst[1]]:.1f} to {other[worst[1]]:.1f})")
    return report("model comparison", faults, "both models have the same arcs")


def report(name, faults, passed):
    for fault in faults[:20]:
        print(f"FAIL {fault}")
    if faults:
        print(f"{name} failed: {len(faults)} faults")
        return 1
    print(f"{name} passed: {passed}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef", help="LEF pins against the netlist's ports")
    lef.add_argument("--lef", required=True)
    lef.add_argument("--netlist", required=True)
    lef.add_argument("--top", required=True)
    liberty = commands.add_parser("liberty", help="arcs of timing models against the port constraints")
    liberty.add_argument("--sdc", required=True)
    liberty.add_argument("--netlist", required=True)
    liberty.add_argument("--top", required=True)
    liberty.add_argument("liberty", nargs="+")
    corners = commands.add_parser("corners", help="clock-to-output arcs of the three models in corner order")
    corners.add_argument("--top", required=True)
    for corner in ("fast", "typical", "slow"):
        corners.add_argument(f"--{corner}", required=True)
    compare = commands.add_parser("compare", help="arcs of one model against another's")
    compare.add_argument("--top", required=True)
    compare.add_argument("--base", required=True)
    compare.add_argument("--other", required=True)
    args = parser.parse_args()
    commands = {"lef": check_lef, "liberty": check_liberty, "corners": check_corners, "compare": compare_models}
    try:
        return commands[args.command](args)
    except (ViewError, OSError, UnicodeDecodeError, ValueError) as error:
        print(f"check views: {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())

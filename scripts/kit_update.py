#!/usr/bin/env python3
"""Apply the ASAP7 kit release to a copy of the platform."""

import argparse
import gzip
import os
import re
import shutil
import sys
from decimal import Decimal
from pathlib import Path

CAP_FACTOR = Decimal("1.12")
RAISED_LAYERS = ("M2", "M3", "M4", "M5")
RAISED_METALS = (2, 3, 4, 5)
RULE_MODELS = ("OVER", "UNDER", "OVERUNDER", "DIAGUNDER")
VTS = ("L", "R", "SL", "SRAM")
SLVT = "SL"
# Families that the release names, each of which must be found in every Vt.
# Any other family whose function is one of these is banned the same way.
NAMED_FAMILIES = ("INV", "CKINVDC", "BUF", "HB1", "HB2", "HB3", "HB4",
                  "NAND2", "NAND3", "NAND4", "NAND5", "NOR2", "NOR3", "NOR4", "NOR5")
BANNED_FUNCTIONS = ("inverter", "buffer", "NAND", "NOR")
REQUIRED_FLOPS = ("DFFHQNx1", "DFFLQNx1", "DFFASRHQNx1", "SDFHx1", "SDFLx1")

DRIVE_CELL = re.compile(r"^(?P<family>[A-Z][A-Z0-9]*?)x(?P<whole>\d*)(?:p(?P<fraction>\d+))?f?"
                        r"_ASAP7_75t_(?P<vt>L|R|SL|SRAM)$")
LIBERTY_CELL = re.compile(r'^\s*cell\s*\(\s*"?([\w.]+)"?\s*\)')
LIBERTY_FLOP = re.compile(r"^\s*(ff|ff_bank)\s*\(")
LIBERTY_PIN = re.compile(r'^\s*pin\s*\(\s*"?([\w\[\]]+)"?\s*\)')
LIBERTY_DIRECTION = re.compile(r"^\s*direction\s*:\s*(\w+)")
LIBERTY_FUNCTION = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
LEF_MACRO = re.compile(r"^MACRO\s+(\S+)")
NUMBER = r"([-+]?(?:\d+\.?\d*|\.\d+)(?:[eE][-+]?\d+)?)"


class KitError(Exception):
    pass


def scaled(text):
    value = Decimal(text) * CAP_FACTOR
    if value == 0:
        return "0"
    return format(value.normalize(), "g")


# Placement-stage layer RC

def update_set_rc(text):
    """Return the new setRC.tcl text and a list of (line label, old, new)."""
    changes = []
    seen = {}
    lines = []
    for line in text.splitlines(keepends=True):
        layer = re.match(r"\s*set_layer_rc\s+-layer\s+(\S+)\s", line)
        wire = re.match(r"\s*set_wire_rc\s+(-signal|-clock)\s", line)
        label = None
        if layer and layer.group(1) in RAISED_LAYERS:
            label = layer.group(1)
        elif wire:
            label = "set_wire_rc " + wire.group(1)
        if label is not None:
            match = re.search(r"(-capacitance\s+)" + NUMBER, line)
            if not match:
                raise KitError(f"setRC.tcl: no capacitance on the {label} line")
            if label in seen:
                raise KitError(f"setRC.tcl: {label} is set twice")
            seen[label] = True
            old = match.group(2)
            new = scaled(old)
            line = line[:match.start(2)] + new + line[match.end(2):]
            changes.append((label, old, new))
        lines.append(line)

    expected = list(RAISED_LAYERS) + ["set_wire_rc -signal", "set_wire_rc -clock"]
    missing = [label for label in expected if label not in seen]
    if missing:
        raise KitError("setRC.tcl: not found: " + ", ".join(missing))
    return "".join(lines), changes


# Extraction rules

def update_rules(text):
    """Return the new rules text and the number of tables and values scaled per metal."""
    counts = {metal: {"tables": 0, "values": 0, "nonzero": 0, "models": set()} for metal in RAISED_METALS}
    metal = None
    model = None
    table_rows = None
    expected_rows = 0
    lines = []
    for number, line in enumerate(text.splitlines(keepends=True), start=1):
        fields = line.split()
        if table_rows is not None:
            if fields == ["END", "DIST"]:
                if table_rows != expected_rows:
                    raise KitError(f"rules line {number}: table has {table_rows} rows, its header says {expected_rows}")
                table_rows = None
            elif len(fields) == 4:
                table_rows += 1
                if metal in RAISED_METALS and model != "RESOVER":
                    # Rows are distance, coupling, ground and resistance. In
                    # RESOVER tables the first three are distances.
                    for column in (1, 2):
                        new = scaled(fields[column])
                        counts[metal]["values"] += 1
                        if Decimal(fields[column]) != 0:
                            counts[metal]["nonzero"] += 1
                        fields[column] = new
                    line = " ".join(fields) + "\n"
            else:
                raise KitError(f"rules line {number}: unexpected row {line.strip()!r}")
        elif fields[:1] == ["Metal"]:
            if len(fields) < 3 or not fields[1].isdigit():
                raise KitError(f"rules line {number}: unexpected header {line.strip()!r}")
            metal = int(fields[1])
            model = "OVERUNDER" if fields[2:5:2] == ["OVER", "UNDER"] else fields[2]
        elif fields[:1] == ["DIST"]:
            if metal is None or len(fields) < 3 or fields[1] != "count" or not fields[2].isdigit():
                raise KitError(f"rules line {number}: unexpected table header {line.strip()!r}")
            table_rows = 0
            expected_rows = int(fields[2])
            if metal in RAISED_METALS and model != "RESOVER" and expected_rows > 0:
                counts[metal]["tables"] += 1
                counts[metal]["models"].add(model)
        lines.append(line)

    if table_rows is not None:
        raise KitError("rules: the last table has no END DIST")
    for metal in RAISED_METALS:
        missing = [name for name in RULE_MODELS if name not in counts[metal]["models"]]
        if missing:
            raise KitError(f"rules: Metal {metal} has no filled table of " + ", ".join(missing))
        if counts[metal]["nonzero"] == 0:
            raise KitError(f"rules: Metal {metal} has no capacitance to scale")
    return "".join(lines), counts


def read_rule_tables(text):
    """Map (table index) to (metal, model, rows) for comparing two rule files."""
    tables = []
    metal = model = None
    rows = None
    for line in text.splitlines():
        fields = line.split()
        if rows is not None:
            if fields == ["END", "DIST"]:
                tables.append((metal, model, rows))
                rows = None
            else:
                rows.append(fields)
        elif fields[:1] == ["Metal"]:
            metal = int(fields[1])
            model = "OVERUNDER" if fields[2:5:2] == ["OVER", "UNDER"] else fields[2]
        elif fields[:1] == ["DIST"]:
            rows = []
    return tables


def verify_rules(old_text, new_text):
    old_tables = read_rule_tables(old_text)
    new_tables = read_rule_tables(new_text)
    if len(old_tables) != len(new_tables):
        raise KitError("rules check: table count changed")
    for (metal, model, old_rows), (_, _, new_rows) in zip(old_tables, new_tables):
        raised = metal in RAISED_METALS and model != "RESOVER"
        for old_row, new_row in zip(old_rows, new_rows):
            for column, (old, new) in enumerate(zip(old_row, new_row)):
                want = Decimal(old) * CAP_FACTOR if raised and column in (1, 2) else Decimal(old)
                if Decimal(new) != want:
                    raise KitError(f"rules check: Metal {metal} {model} value {old} became {new}")
    old_other = [line for line in old_text.splitlines() if not re.match(r"^[-+0-9.eE ]+$", line)]
    new_other = [line for line in new_text.splitlines() if not re.match(r"^[-+0-9.eE ]+$", line)]
    if old_other != new_other:
        raise KitError("rules check: a header line changed")


# Banned cells

def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt", errors="replace")
    return open(path, errors="replace")


class LibertyCell:
    def __init__(self):
        self.flop = False
        self.inputs = []
        self.functions = {}


def read_liberty_cells(paths):
    """Return {cell: LibertyCell} over all Liberty files, with the first file's pins."""
    cells = {}
    for path in paths:
        current = None
        pin = None
        with open_text(path) as handle:
            for line in handle:
                match = LIBERTY_CELL.match(line)
                if match:
                    name = match.group(1)
                    current = None if name in cells and cells[name].inputs else cells.setdefault(name, LibertyCell())
                    pin = None
                    continue
                if current is None:
                    continue
                if LIBERTY_FLOP.match(line):
                    current.flop = True
                elif match := LIBERTY_PIN.match(line):
                    pin = match.group(1)
                elif pin and (match := LIBERTY_DIRECTION.match(line)):
                    if match.group(1) == "input":
                        current.inputs.append(pin)
                elif pin and (match := LIBERTY_FUNCTION.match(line)):
                    current.functions[pin] = match.group(1)
    return cells


# Cell functions

FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][\w\[\]]*)|(?P<const>[01])|(?P<op>[!'*&+|^()]))")


def evaluate(function, values):
    """Value of a Liberty function for a dict of input values."""
    tokens = []
    position = 0
    text = function.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise KitError(f"cannot read function {function!r}")
        tokens.append(match.group("name") or match.group("const") or match.group("op"))
        position = match.end()
    tokens.append(None)
    index = 0

    def peek():
        return tokens[index]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    # Precedence: ' and ! bind tightest, then AND (*, & or juxtaposition),
    # then XOR, then OR.
    def primary():
        token = take()
        if token == "!":
            value = not primary()
        elif token == "(":
            value = either()
            if take() != ")":
                raise KitError(f"unbalanced function {function!r}")
        elif token in ("0", "1"):
            value = token == "1"
        elif token and token[0].isalpha() or token and token[0] == "_":
            if token not in values:
                raise KitError(f"function {function!r} names an unknown pin {token}")
            value = values[token]
        else:
            raise KitError(f"cannot read function {function!r}")
        while peek() == "'":
            take()
            value = not value
        return value

    def product():
        value = primary()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", "^", ")")):
            if peek() in ("*", "&"):
                take()
            value = primary() and value
        return value

    def exclusive():
        value = product()
        while peek() == "^":
            take()
            value = product() != value
        return value

    def either():
        value = exclusive()
        while peek() in ("+", "|"):
            take()
            value = exclusive() or value
        return value

    result = either()
    if peek() is not None:
        raise KitError(f"cannot read function {function!r}")
    return result


def function_kind(cell):
    """Return 'inverter', 'buffer', 'NAND', 'NOR' or None, from the truth table."""
    if cell.flop or len(cell.functions) != 1 or not cell.inputs or len(cell.inputs) > 8:
        return None
    function = next(iter(cell.functions.values()))
    # Latches and the like read internal state (IQ), which is no input.
    names = {match.group("name") for match in FUNCTION_TOKEN.finditer(function) if match.group("name")}
    if not names <= set(cell.inputs):
        return None
    table = []
    for row in range(2 ** len(cell.inputs)):
        values = {pin: bool(row >> bit & 1) for bit, pin in enumerate(cell.inputs)}
        table.append(evaluate(function, values))
    everything = 2 ** len(cell.inputs) - 1
    if len(cell.inputs) == 1:
        return {(True, False): "inverter", (False, True): "buffer"}.get(tuple(table))
    if table == [row != everything for row in range(everything + 1)]:
        return "NAND"
    if table == [row == 0 for row in range(everything + 1)]:
        return "NOR"
    return None


def read_lef_macros(paths):
    macros = set()
    for path in paths:
        with open(path, errors="replace") as handle:
            for line in handle:
                match = LEF_MACRO.match(line)
                if match:
                    macros.add(match.group(1))
    return macros


def drive_strength(match):
    whole = int(match.group("whole") or 0)
    fraction = match.group("fraction")
    return whole + (float("0." + fraction) if fraction else 0.0)


def banned_cells(liberty, lef):
    """Return (lowest drives by family and Vt, SLVT flops, LEF-only SLVT flops).

    A family is the name stem before the drive (INV, CKINVDC, NAND2, HB1),
    taken in when its Liberty function is an inverter, a buffer, a NAND or a
    NOR of all its inputs.
    """
    both = {cell for cell in liberty if cell in lef}
    drives = {}
    kinds = {}
    for cell in both:
        match = DRIVE_CELL.match(cell)
        if not match:
            continue
        kind = function_kind(liberty[cell])
        if kind not in BANNED_FUNCTIONS:
            continue
        family = match.group("family")
        kind_name = kind if kind in ("inverter", "buffer") else f"{kind}{len(liberty[cell].inputs)}"
        if kinds.setdefault(family, kind_name) != kind_name:
            raise KitError(f"cells: family {family} mixes {kinds[family]} and {kind_name} ({cell})")
        drives.setdefault((family, match.group("vt")), []).append((drive_strength(match), cell))

    missing = [f"{family} ({vt})" for family in NAMED_FAMILIES for vt in VTS if (family, vt) not in drives]
    if missing:
        raise KitError("cells: no cell in both Liberty and LEF for " + ", ".join(missing))
    logic = {}
    for key, cells in drives.items():
        lowest = min(strength for strength, _ in cells)
        logic[key] = sorted(cell for strength, cell in cells if strength == lowest)

    suffix = "_ASAP7_75t_" + SLVT
    flops = sorted(cell for cell in both if cell.endswith(suffix) and liberty[cell].flop)
    missing = [name + suffix for name in REQUIRED_FLOPS if name + suffix not in flops]
    if missing:
        raise KitError("cells: SLVT flip-flops not found: " + ", ".join(missing))

    # A LEF view without Liberty can't be classified from its function, so
    # SLVT views named as flops (DF...) are banned by name.
    lef_only = sorted(cell for cell in lef - set(liberty) if cell.endswith(suffix) and cell.startswith("DF"))
    return logic, flops, lef_only


def family_functions(liberty, lef):
    """Return {family: function name} of the families that banned_cells takes in."""
    families = {}
    for cell in liberty:
        match = DRIVE_CELL.match(cell)
        if cell in lef and match:
            kind = function_kind(liberty[cell])
            if kind in BANNED_FUNCTIONS:
                families[match.group("family")] = kind
    return families


# Platform copy

def copy_platform(source, target):
    source = source.resolve()
    target = target.resolve()
    if target == source or source in target.parents or target in source.parents:
        raise KitError(f"the copy {target} must lie outside the installed platform {source}")
    if target.exists():
        shutil.rmtree(target)
    target.parent.mkdir(parents=True, exist_ok=True)
    shutil.copytree(source, target, symlinks=True)
    for path in target.rglob("*"):
        if not path.is_symlink():
            path.chmod(path.stat().st_mode | 0o200)
    return target


def write_text(path, text):
    if path.is_symlink():
        path.unlink()
    path.write_text(text)


def apply_release(source, target):
    """Copy the platform, apply the release and return the manifest lines."""
    if not source.is_dir():
        raise KitError(f"no platform at {source}")
    for name in ("setRC.tcl", "rcx_patterns.rules"):
        if not (source / name).is_file():
            raise KitError(f"{name} not found in {source}")

    # Parse and check everything before the copy is made
    set_rc_old = (source / "setRC.tcl").read_text()
    set_rc_new, set_rc_changes = update_set_rc(set_rc_old)
    rules_old = (source / "rcx_patterns.rules").read_text()
    rules_new, rule_counts = update_rules(rules_old)

    liberty_files = sorted(p for p in (source / "lib" / "NLDM").glob("*") if "_nldm_" in p.name)
    lef_files = sorted((source / "lef").glob("*.lef"))
    if not liberty_files or not lef_files:
        raise KitError("no Liberty or LEF files under lib/NLDM and lef")
    logic, flops, lef_only = banned_cells(read_liberty_cells(liberty_files), read_lef_macros(lef_files))
    banned = sorted({cell for cells in logic.values() for cell in cells} | set(flops) | set(lef_only))

    target = copy_platform(source, target)
    write_text(target / "setRC.tcl", set_rc_new)
    write_text(target / "rcx_patterns.rules", rules_new)
    (target / "dont_use.txt").write_text("".join(cell + "\n" for cell in banned))
    (target / "dont_use.mk").write_text("KIT_DONT_USE = " + " ".join(banned) + "\n")

    # Read back what was written
    _, again = update_set_rc(set_rc_old)
    written = (target / "setRC.tcl").read_text()
    for label, old, new in again:
        if not re.search(r"-capacitance\s+" + re.escape(new) + r"(\s|$)", written):
            raise KitError(f"setRC.tcl check: {label} does not read {new}")
    verify_rules(rules_old, (target / "rcx_patterns.rules").read_text())
    if (target / "dont_use.txt").read_text().split() != banned:
        raise KitError("dont_use.txt check: list differs")

    manifest = [f"Kit release applied to {target}, copied from {source}", ""]
    manifest.append(f"setRC.tcl: capacitance times {CAP_FACTOR} on {len(set_rc_changes)} lines")
    for label, old, new in set_rc_changes:
        manifest.append(f"  {label:22s} {old} -> {new}")
    manifest.append("")
    total = sum(count["values"] for count in rule_counts.values())
    manifest.append(f"rcx_patterns.rules: coupling and ground capacitance times {CAP_FACTOR}, {total} values")
    for metal, count in rule_counts.items():
        manifest.append(f"  Metal {metal}: {count['tables']} tables, {count['values']} values "
                        f"({count['nonzero']} not zero), models {' '.join(sorted(count['models']))}")
    manifest.append("")
    manifest.append(f"Banned cells: {len(banned)}")
    for family in sorted({family for family, _ in logic}):
        names = [cell for vt in VTS for cell in logic.get((family, vt), [])]
        manifest.append(f"  lowest {family:7s} {' '.join(names)}")
    manifest.append(f"  SLVT flip-flops ({len(flops)}): {' '.join(flops)}")
    manifest.append(f"  SLVT flip-flops in LEF only ({len(lef_only)}): {' '.join(lef_only)}")
    (target / "kit_update.manifest").write_text("\n".join(manifest) + "\n")
    return manifest


def main():
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", type=Path, default=flow_home / "platforms" / "asap7")
    parser.add_argument("--target", type=Path, default=Path("build/kit/asap7_update"))
    arguments = parser.parse_args()
    try:
        manifest = apply_release(arguments.source, arguments.target)
    except (KitError, OSError) as error:
        print(f"kit_update: {error}", file=sys.stderr)
        return 1
    print("\n".join(manifest))
    return 0


if __name__ == "__main__":
    sys.exit(main())

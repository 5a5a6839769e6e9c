#!/usr/bin/env python3
"""Replacement for each banned cell of the updated kit."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import kit_update  # noqa: E402


def read_lef_widths(paths):
    widths = {}
    for path in paths:
        master = None
        with open(path, errors="replace") as handle:
            for line in handle:
                fields = line.split()
                if fields[:1] == ["MACRO"] and len(fields) > 1:
                    master = fields[1]
                elif master and fields[:1] == ["SIZE"] and len(fields) >= 4:
                    widths[master] = float(fields[1])
    return widths


def choose(banned, candidates, widths):
    """Lowest drive of the same width, else the lowest drive."""
    same_width = [entry for entry in candidates if abs(widths[entry[1]] - widths[banned]) < 1e-6]
    pool = same_width or candidates
    return min(pool)[1] if pool else None


def replacements(platform):
    liberty_files = sorted(p for p in (platform / "lib" / "NLDM").glob("*") if "_nldm_" in p.name)
    lef_files = sorted((platform / "lef").glob("*.lef"))
    liberty = kit_update.read_liberty_cells(liberty_files)
    widths = read_lef_widths(lef_files)
    banned = set((platform / "dont_use.txt").read_text().split())
    if not banned:
        raise kit_update.KitError(f"{platform}/dont_use.txt lists no cell")

    # Allowed cells by family and Vt, and by function and Vt
    by_family = {}
    by_function = {}
    for cell in liberty:
        match = kit_update.DRIVE_CELL.match(cell)
        if not match or cell in banned or cell not in widths:
            continue
        kind = kit_update.function_kind(liberty[cell])
        entry = (kit_update.drive_strength(match), cell)
        by_family.setdefault((match.group("family"), match.group("vt")), []).append(entry)
        if kind:
            by_function.setdefault((kind, len(liberty[cell].inputs), match.group("vt")), []).append(entry)

    rows = []
    for cell in sorted(banned):
        match = kit_update.DRIVE_CELL.match(cell)
        if cell not in widths:
            rows.append((cell, "-", "no LEF view"))
            continue
        if cell.endswith("_ASAP7_75t_SL") and (cell not in liberty or liberty[cell].flop):
            twin = cell[:-len("_SL")] + "_L"
            reason = "LVT twin" if twin in widths and twin not in banned else "no LVT twin"
            rows.append((cell, twin if reason == "LVT twin" else "-", reason))
            continue
        if not match:
            rows.append((cell, "-", "no drive in its name"))
            continue
        strength = kit_update.drive_strength(match)
        family = [entry for entry in by_family.get((match.group("family"), match.group("vt")), [])
                  if entry[0] > strength]
        choice = choose(cell, family, widths)
        if choice:
            same = abs(widths[choice] - widths[cell]) < 1e-6
            rows.append((cell, choice, "next drive of the same width" if same else "next drive"))
            continue
        # A family with no allowed drive left takes the lowest allowed drive
        # of another family with the same function.
        kind = kit_update.function_kind(liberty[cell])
        others = by_function.get((kind, len(liberty[cell].inputs), match.group("vt")), []) if kind else []
        choice = choose(cell, others, widths)
        rows.append((cell, choice, "same function") if choice else (cell, "-", "no allowed cell of its function"))

    return [(cell, new, f"{widths.get(cell, 0):.3f}", f"{widths.get(new, 0):.3f}", reason)
            for cell, new, reason in rows]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--kit", type=Path, required=True, help="updated platform copy")
    parser.add_argument("--out", type=Path, required=True)
    arguments = parser.parse_args()
    try:
        rows = replacements(arguments.kit)
    except (kit_update.KitError, OSError) as error:
        print(f"replacements: {error}", file=sys.stderr)
        return 1
    lines = ["# banned\treplacement\tbanned_width_um\treplacement_width_um\treason"]
    lines += ["\t".join(row) for row in rows]
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    missing = sum(1 for row in rows if row[1] == "-")
    print(f"replacements: {len(rows)} banned cells, {missing} without a replacement, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

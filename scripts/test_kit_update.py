"""Tests of the kit update on a small platform and on the installed one."""

import gzip
import os
import re
import sys
import tempfile
import unittest
from decimal import Decimal
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import kit_update  # noqa: E402

SET_RC = """\
set_layer_rc -layer M1 -resistance 7.04175E-02 -capacitance 1e-10
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 1.84542E-01
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 1.53955E-01
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 1.89434E-01
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 1.71593E-01
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01
set_wire_rc -signal -resistance 3.23151E-02 -capacitance 1.73323E-01
set_wire_rc -clock -resistance 5.13971E-02 -capacitance 1.44549E-01
set_layer_rc -via V1 -resistance 1.72E-02
"""

ROW = "0.018 9.61991e-05 8.84607e-06 0.0148563\n"


def table(header):
    return f"{header}\nDIST count 2 width 0.018\n{ROW}0.036 0 1.0235e-05 0.0148563\nEND DIST\n\n"


def rules(metals):
    text = "Extraction Rules for OpenRCX\n\nLayerCount 6\nDensityRate 1  0\n\nDensityModel 0\n\n"
    for metal in metals:
        text += f"Metal {metal} RESOVER\nWIDTH Table 1 entries:  0.018\n\n"
        text += f"Metal {metal} RESOVER 0\nDIST count 1 width 0.018\n0.18 0 0.18 0.0297125\nEND DIST\n\n"
        text += f"Metal {metal} OVER\nWIDTH Table 1 entries:  0.018\n\n" + table(f"Metal {metal} OVER 0")
        text += f"Metal {metal} UNDER\nWIDTH Table 1 entries:  0.018\n\n" + table(f"Metal {metal} UNDER 6")
        text += f"Metal {metal} DIAGUNDER\nWIDTH Table 1 entries:  0.018\n\n" + table(f"Metal {metal} DIAGUNDER 6")
        text += f"Metal {metal} OVERUNDER\nWIDTH Table 1 entries:  0.018\n\n" + table(f"Metal {metal} OVER 1 UNDER 6")
    return text + "END DensityModel 0\n"


# Family, drives and Liberty function of the small platform's logic cells.
# AND2 is neither inverter, buffer, NAND nor NOR and must stay allowed.
FAMILIES = {
    "INV": (("xp33", "x1", "x2"), "(!A)"),
    "CKINVDC": (("x5p33", "x8", "x11"), "(!A)"),
    "BUF": (("x2", "x3", "x4"), "A"),
    "HB1": (("xp67",), "A"),
    "HB2": (("xp67",), "A"),
    "HB3": (("xp67",), "A"),
    "HB4": (("xp67",), "A"),
    "NAND2": (("xp33", "x1", "x2"), "(!A) + (!B)"),
    "NAND3": (("xp33", "x1", "x2"), "(!A) + (!B) + (!C)"),
    "NAND4": (("xp25", "xp75"), "(!A) + (!B) + (!C) + (!D)"),
    "NAND5": (("xp2",), "(!A) + (!B) + (!C) + (!D) + (!E)"),
    "NOR2": (("xp33", "x1", "x2"), "(!A * !B)"),
    "NOR3": (("xp33", "x1", "x2"), "(!A * !B * !C)"),
    "NOR4": (("xp25", "xp75"), "(!A * !B * !C * !D)"),
    "NOR5": (("xp2", "xp33"), "!(A + B + C + D + E)"),
    "AND2": (("x2", "x4"), "(A * B)"),
}
PINS = "ABCDE"


def cell_names():
    names = []
    for vt in kit_update.VTS:
        for family, (drives, _) in FAMILIES.items():
            for drive in drives:
                names.append(f"{family}{drive}_ASAP7_75t_{vt}")
    return names


def liberty_cell(name):
    family = kit_update.DRIVE_CELL.match(name).group("family")
    function = FAMILIES[family][1]
    pins = [pin for pin in PINS if pin in function]
    text = f"  cell ({name}) {{\n    area : 1;\n    pin (Y) {{\n      direction : output;\n"
    text += f'      function : "{function}";\n    }}\n'
    text += "".join(f"    pin ({pin}) {{\n      direction : input;\n    }}\n" for pin in pins)
    return text + "  }\n"


FLOPS = [name + "_ASAP7_75t_SL" for name in kit_update.REQUIRED_FLOPS]


def make_platform(root, rules_text=None, set_rc=SET_RC, drop_cell=None):
    platform = root / "asap7"
    (platform / "lib" / "NLDM").mkdir(parents=True)
    (platform / "lef").mkdir()
    (platform / "setRC.tcl").write_text(set_rc)
    (platform / "rcx_patterns.rules").write_text(rules(range(1, 7)) if rules_text is None else rules_text)

    logic = [name for name in cell_names() if name != drop_cell]
    liberty = "library (small) {\n"
    liberty += "".join(liberty_cell(name) for name in logic)
    liberty += "".join(f"  cell ({name}) {{\n    ff (IQN,IQNN) {{\n    }}\n  }}\n" for name in FLOPS)
    liberty += "  cell (DHLx1_ASAP7_75t_SL) {\n    latch (IQ,IQN) {\n    }\n"
    liberty += '    pin (Q) {\n      direction : output;\n      function : "IQ";\n    }\n  }\n}\n'
    with gzip.open(platform / "lib" / "NLDM" / "small_SS_nldm_1.lib.gz", "wt") as handle:
        handle.write(liberty)
    macros = logic + FLOPS + ["DHLx1_ASAP7_75t_SL", "DFHV2Xx1_ASAP7_75t_SL"]
    (platform / "lef" / "small.lef").write_text("".join(f"MACRO {name}\nEND {name}\n" for name in macros))
    return platform


class SmallPlatform(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.root = Path(self.folder.name)

    def tearDown(self):
        self.folder.cleanup()

    def test_release_applied(self):
        source = make_platform(self.root)
        target = self.root / "copy"
        kit_update.apply_release(source, target)

        self.assertEqual((source / "setRC.tcl").read_text(), SET_RC)
        set_rc = (target / "setRC.tcl").read_text()
        self.assertIn("-layer M2 -resistance 4.62311E-02 -capacitance 0.20668704", set_rc)
        self.assertIn("-layer M6 -resistance 1.18619E-02 -capacitance 1.76146E-01", set_rc)
        self.assertIn("-signal -resistance 3.23151E-02 -capacitance 0.19412176", set_rc)

        tables = kit_update.read_rule_tables((target / "rcx_patterns.rules").read_text())
        for metal, model, rows in tables:
            coupling = Decimal(rows[0][1])
            if model == "RESOVER":
                self.assertEqual(rows[0], ["0.18", "0", "0.18", "0.0297125"])
            elif metal in (2, 3, 4, 5):
                self.assertEqual(coupling, Decimal("9.61991e-05") * Decimal("1.12"))
                self.assertEqual(rows[0][3], "0.0148563")
            else:
                self.assertEqual(coupling, Decimal("9.61991e-05"))

        banned = (target / "dont_use.txt").read_text().split()
        self.assertIn("INVxp33_ASAP7_75t_SRAM", banned)
        self.assertIn("NOR5xp2_ASAP7_75t_L", banned)
        self.assertNotIn("NOR5xp33_ASAP7_75t_L", banned)
        self.assertNotIn("INVx1_ASAP7_75t_L", banned)
        self.assertIn("SDFHx1_ASAP7_75t_SL", banned)
        self.assertIn("DFHV2Xx1_ASAP7_75t_SL", banned)
        self.assertNotIn("DHLx1_ASAP7_75t_SL", banned)
        self.assertTrue((target / "dont_use.mk").read_text().startswith("KIT_DONT_USE = "))

    def test_clock_inverters_and_hold_buffers_banned(self):
        source = make_platform(self.root)
        target = self.root / "copy"
        kit_update.apply_release(source, target)
        banned = (target / "dont_use.txt").read_text().split()
        for vt in kit_update.VTS:
            self.assertIn(f"CKINVDCx5p33_ASAP7_75t_{vt}", banned)
            self.assertNotIn(f"CKINVDCx8_ASAP7_75t_{vt}", banned)
            for stages in range(1, 5):
                self.assertIn(f"HB{stages}xp67_ASAP7_75t_{vt}", banned)
            self.assertNotIn(f"AND2x2_ASAP7_75t_{vt}", banned)
        # The lowest drive of 15 families in four Vts, the SLVT flops and the
        # flop that has a LEF view only
        self.assertEqual(len(banned), 15 * 4 + len(FLOPS) + 1)

    def test_rules_without_metal_3_fail(self):
        source = make_platform(self.root, rules_text=rules([1, 2, 4, 5, 6]))
        with self.assertRaisesRegex(kit_update.KitError, "Metal 3 has no filled table"):
            kit_update.apply_release(source, self.root / "copy")
        self.assertFalse((self.root / "copy").exists())

    def test_rules_table_cut_short_fails(self):
        text = rules(range(1, 7)).replace(ROW + "0.036", "0.036", 1)
        source = make_platform(self.root, rules_text=text)
        with self.assertRaisesRegex(kit_update.KitError, "header says 2"):
            kit_update.apply_release(source, self.root / "copy")

    def test_set_rc_without_m4_fails(self):
        set_rc = "".join(line for line in SET_RC.splitlines(keepends=True) if "-layer M4 " not in line)
        source = make_platform(self.root, set_rc=set_rc)
        with self.assertRaisesRegex(kit_update.KitError, "not found: M4"):
            kit_update.apply_release(source, self.root / "copy")

    def test_missing_family_fails(self):
        names = [name for name in cell_names() if name.startswith("NAND4") and name.endswith("_R")]
        source = self.root / "asap7"
        make_platform(self.root)
        liberty = source / "lib" / "NLDM" / "small_SS_nldm_1.lib.gz"
        with gzip.open(liberty, "rt") as handle:
            text = handle.read()
        for name in names:
            text = text.replace(f"cell ({name})", "cell (AND2x2_ASAP7_75t_R)")
        with gzip.open(liberty, "wt") as handle:
            handle.write(text)
        with self.assertRaisesRegex(kit_update.KitError, r"NAND4 \(R\)"):
            kit_update.apply_release(source, self.root / "copy")

    def test_family_by_function(self):
        cell = kit_update.LibertyCell()
        cell.inputs = ["A", "B", "C"]
        for function, kind in (("(!A) + (!B) + (!C)", "NAND"), ("!(A B C)", "NAND"), ("(!A * !B * !C)", "NOR"),
                               ("(A+B+C)'", "NOR"), ("!(A ^ B ^ C)", None), ("(A * B) + C", None)):
            cell.functions = {"Y": function}
            self.assertEqual(kit_update.function_kind(cell), kind, function)
        cell.inputs = ["A"]
        for function, kind in (("(!A)", "inverter"), ("A", "buffer"), ("A''", "buffer"), ("IQ", None)):
            cell.functions = {"Y": function}
            self.assertEqual(kit_update.function_kind(cell), kind, function)

    def test_clock_inverter_of_other_function_fails(self):
        source = make_platform(self.root)
        liberty = source / "lib" / "NLDM" / "small_SS_nldm_1.lib.gz"
        with gzip.open(liberty, "rt") as handle:
            text = handle.read()
        text, count = re.subn(r'(cell \(CKINVDC\w+\) \{[^}]*function : ")\(!A\)"', r'\1(!A) * 0"', text)
        self.assertEqual(count, 3 * len(kit_update.VTS))
        with gzip.open(liberty, "wt") as handle:
            handle.write(text)
        with self.assertRaisesRegex(kit_update.KitError, r"no cell in both Liberty and LEF for CKINVDC \(L\)"):
            kit_update.apply_release(source, self.root / "copy")

    def test_copy_inside_platform_refused(self):
        source = make_platform(self.root)
        with self.assertRaisesRegex(kit_update.KitError, "outside the installed platform"):
            kit_update.apply_release(source, source / "update")


class InstalledPlatform(unittest.TestCase):
    """The release on the installed kit's files, read but not copied."""

    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"

    def test_rules_and_layer_rc(self):
        self.assertTrue(self.platform.is_dir(), f"no platform at {self.platform}")
        _, changes = kit_update.update_set_rc((self.platform / "setRC.tcl").read_text())
        self.assertEqual(len(changes), 6)
        old = (self.platform / "rcx_patterns.rules").read_text()
        new, counts = kit_update.update_rules(old)
        kit_update.verify_rules(old, new)
        self.assertEqual(sorted(counts), [2, 3, 4, 5])

    def test_banned_cells(self):
        liberty = kit_update.read_liberty_cells(sorted(p for p in (self.platform / "lib" / "NLDM").glob("*")
                                                       if "_nldm_" in p.name))
        lef = kit_update.read_lef_macros(sorted((self.platform / "lef").glob("*.lef")))
        logic, flops, lef_only = kit_update.banned_cells(liberty, lef)
        lowest = {family: cells[0].split("_")[0] for (family, vt), cells in logic.items() if vt == "R"}
        self.assertEqual(lowest, {
            "INV": "INVxp33", "CKINVDC": "CKINVDCx5p33", "BUF": "BUFx2",
            "HB1": "HB1xp67", "HB2": "HB2xp67", "HB3": "HB3xp67", "HB4": "HB4xp67",
            "NAND2": "NAND2xp33", "NAND3": "NAND3xp33", "NAND4": "NAND4xp25", "NAND5": "NAND5xp2",
            "NOR2": "NOR2xp33", "NOR3": "NOR3xp33", "NOR4": "NOR4xp25", "NOR5": "NOR5xp2"})
        self.assertEqual(len(flops), 26)
        self.assertEqual(len(lef_only), 4)

    def test_rules_without_metal_3_fail(self):
        old = (self.platform / "rcx_patterns.rules").read_text()
        kept = []
        metal = None
        for line in old.splitlines(keepends=True):
            if line.startswith("Metal "):
                metal = line.split()[1]
            if metal != "3":
                kept.append(line)
        with self.assertRaisesRegex(kit_update.KitError, "Metal 3"):
            kit_update.update_rules("".join(kept))


if __name__ == "__main__":
    unittest.main()

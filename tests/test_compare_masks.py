# ==============================================================================
# test_compare_masks.py : mask comparison on made-up GDS files
# ==============================================================================

import os
import shutil
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts", "compare_masks.py")

# Layout of a made-up top, in 0.25 nm units as the flow writes it
BUILDER = r"""
import sys
import klayout.db as db

path, variant = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.00025
top = layout.create_cell("vba_top")


def layer(number, datatype=0):
    return layout.layer(number, datatype)


def standard_cell(name, width, gate_width):
    cell = layout.create_cell(name)
    cell.shapes(layer(1)).insert(db.Box(0, 540, width, 1080))
    cell.shapes(layer(2)).insert(db.Box(0, 100, width, 140))
    cell.shapes(layer(7)).insert(db.Box(300, 0, 300 + gate_width, 1080))
    cell.shapes(layer(11)).insert(db.Box(100, 200, width - 100, 880))
    cell.shapes(layer(19)).insert(db.Box(50, 0, width - 50, 72))
    cell.shapes(layer(19, 251)).insert(db.Text("A", db.Trans(db.Point(350, 500))))
    cell.shapes(layer(100)).insert(db.Box(0, 0, width, 1080))
    return cell


gate_width = 96 if variant == "gate" else 64
inverter = standard_cell("INVx1_ASAP7_75t_R", 648, gate_width)
nand = standard_cell("NAND2x1_ASAP7_75t_R", 864, 64)

last = inverter
if variant == "swapped":
    last = standard_cell("BUFx2_ASAP7_75t_R", 648, 96)
if variant == "renamed":
    last = standard_cell("INVx1_ASAP7_75t_R_copy", 648, 64)

shift = 216 if variant == "moved" else 0
for cell, x, y in ((inverter, 0, 0), (nand, 1296, 0), (last, 2592 + shift, 1080)):
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Point(x, y))))

top.shapes(layer(20)).insert(db.Path([db.Point(0, 500), db.Point(4000, 500)], 72))
top.shapes(layer(21)).insert(db.Box(300, 464, 372, 536))
top.shapes(layer(30)).insert(db.Box(2000, 0, 2072, 4000))
pin = "z" if variant == "label" else "y"
top.shapes(layer(20, 251)).insert(db.Text(pin, db.Trans(db.Point(4000, 500))))
top.shapes(layer(235)).insert(db.Box(0, 0, 5000, 2160))

if variant == "m2":
    top.shapes(layer(20)).insert(db.Box(0, 1500, 4000, 1572))
if variant == "unknown":
    top.shapes(layer(5)).insert(db.Box(0, 0, 100, 100))
if variant == "blockage":
    top.shapes(layer(31)).insert(db.Box(0, 0, 1000, 1000))

layout.write(path)
"""


def klayout_python():
    """Returns the first interpreter that can import klayout.db, or None."""
    candidates = [os.environ.get("PYTHON_EXE"), "/opt/eda/bin/python3", sys.executable]
    for candidate in candidates:
        if not candidate or not shutil.which(candidate):
            continue
        probe = subprocess.run([candidate, "-c", "import klayout.db"], capture_output=True)
        if probe.returncode == 0:
            return candidate
    return None


class CompareMasksTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.python = klayout_python()
        if cls.python is None:
            raise AssertionError("no Python with the klayout module (set PYTHON_EXE), so the mask check is untested")
        cls.folder = tempfile.mkdtemp()
        cls.files = {}
        for variant in ("base", "again", "m2", "moved", "gate", "swapped", "renamed", "label", "unknown", "blockage"):
            path = os.path.join(cls.folder, variant + ".gds")
            subprocess.run([cls.python, "-c", BUILDER, path, variant], check=True)
            cls.files[variant] = path

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.folder, ignore_errors=True)

    def compare(self, after, *extra, before="base"):
        after_path = self.files.get(after, after)
        result = subprocess.run(
            [self.python, SCRIPT, "--before", self.files[before], "--after", after_path, *extra],
            capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def rows(self, text):
        rows = {}
        for line in text.splitlines():
            fields = line.split()
            if fields and "/" in fields[0] and fields[0].replace("/", "").isdigit():
                rows[fields[0]] = line
        return rows

    def status(self, text, key):
        row = self.rows(text).get(key, "")
        self.assertTrue(row, "no row for %s in:\n%s" % (key, text))
        return "differs" if " differs " in row else "same"

    def test_same_file_passes(self):
        code, text = self.compare("base")
        self.assertEqual(code, 0, text)
        rows = self.rows(text)
        self.assertEqual(set(rows), {"1/0", "2/0", "7/0", "11/0", "19/0", "19/251", "20/0", "20/251",
                                     "21/0", "30/0", "100/0", "235/0"}, text)
        self.assertTrue(all(" same " in row for row in rows.values()), text)

    def test_rebuilt_copy_passes_by_xor(self):
        code, text = self.compare("again", "--xor-all", "--all-layers")
        self.assertEqual(code, 0, text)
        self.assertNotIn("differs", text)

    def test_names_come_from_the_kit(self):
        code, text = self.compare("base")
        rows = self.rows(text)
        self.assertIn("Gate", rows["7/0"], text)
        self.assertIn(" base ", rows["7/0"], text)
        self.assertIn("M2", rows["20/0"], text)
        self.assertIn(" metal ", rows["20/0"], text)

    def test_added_m2_wire_passes(self):
        code, text = self.compare("m2")
        self.assertEqual(code, 0, text)
        self.assertEqual(self.status(text, "20/0"), "differs")
        for key in ("1/0", "2/0", "7/0", "11/0", "19/0", "30/0"):
            self.assertEqual(self.status(text, key), "same", key)
        self.assertIn("M2", self.rows(text)["20/0"])

    def test_added_m2_wire_fails_when_every_layer_counts(self):
        code, text = self.compare("m2", "--all-layers")
        self.assertEqual(code, 1, text)

    def test_changed_label_differs_on_metal_only(self):
        code, text = self.compare("label")
        self.assertEqual(code, 0, text)
        self.assertEqual(self.status(text, "20/251"), "differs")
        self.assertEqual(self.status(text, "20/0"), "same")

    def test_moved_instance_fails_on_base_layers(self):
        code, text = self.compare("moved")
        self.assertEqual(code, 1, text)
        for key in ("1/0", "2/0", "7/0", "11/0", "100/0"):
            self.assertEqual(self.status(text, key), "differs", key)
        failure = [line for line in text.splitlines() if line.startswith("base layers that differ")]
        self.assertTrue(failure and "7/0 Gate" in failure[0] and "11/0 Active" in failure[0], text)
        self.assertIn("compare_masks: FAIL", text)

    def test_moved_instance_fails_alike_with_full_xor(self):
        code, quick = self.compare("moved")
        code_full, full = self.compare("moved", "--xor-all")
        self.assertEqual((code, code_full), (1, 1), full)
        for key in self.rows(full):
            self.assertEqual(self.status(quick, key), self.status(full, key), key)

    def test_changed_gate_fails(self):
        code, text = self.compare("gate")
        self.assertEqual(code, 1, text)
        self.assertEqual(self.status(text, "7/0"), "differs")
        self.assertEqual(self.status(text, "11/0"), "same")

    def test_swapped_cell_fails(self):
        code, text = self.compare("swapped")
        self.assertEqual(code, 1, text)
        self.assertEqual(self.status(text, "7/0"), "differs")
        self.assertIn("BUFx2_ASAP7_75t_R", text)

    def test_renamed_copy_of_a_cell_passes(self):
        code, text = self.compare("renamed", "--all-layers")
        self.assertEqual(code, 0, text)
        self.assertNotIn("differs", text)

    def test_base_change_fails_both_ways(self):
        code, text = self.compare("base", before="gate")
        self.assertEqual(code, 1, text)

    def test_unknown_layer_is_an_error(self):
        code, text = self.compare("unknown")
        self.assertEqual(code, 2, text)
        self.assertIn("5/0", text)

    def test_declared_marker_passes(self):
        code, text = self.compare("blockage")
        self.assertEqual(code, 2, text)
        code, text = self.compare("blockage", "--marker", "31/0=PLACEMENT_BLK")
        self.assertEqual(code, 0, text)
        self.assertEqual(self.status(text, "31/0"), "differs")

    def test_missing_file_is_an_error(self):
        code, text = self.compare(os.path.join(self.folder, "absent.gds"))
        self.assertEqual(code, 2, text)
        self.assertIn("not found", text)

    def test_unreadable_file_is_an_error(self):
        path = os.path.join(self.folder, "broken.gds")
        with open(path, "wb") as handle:
            handle.write(b"\x00\x06\x00\x02\x02\x58garbage")
        code, text = self.compare(path)
        self.assertEqual(code, 2, text)

    def test_missing_top_is_an_error(self):
        code, text = self.compare("base", "--top", "vba_slice")
        self.assertEqual(code, 2, text)
        self.assertIn("vba_slice", text)

    def test_report_file_is_written(self):
        report = os.path.join(self.folder, "report.txt")
        code, text = self.compare("m2", "--out", report)
        self.assertEqual(code, 0, text)
        with open(report) as handle:
            self.assertIn("compare_masks: PASS", handle.read())


if __name__ == "__main__":
    unittest.main()

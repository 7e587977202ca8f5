# ==============================================================================
# test_vt_share.py : SLVT share on made-up netlists and DEFs
# ==============================================================================

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "vt_share.py")


def netlist(counts, extra=""):
    """A flat level with the given number of cells per Vt suffix."""
    lines = ["module level (a, y);", "  input a;", "  output y;", "  wire n;"]
    index = 0
    for suffix, count in counts.items():
        for _ in range(count):
            lines.append("  INVx1_ASAP7_75t_%s \\u_inv[%d]  (.A(a), .Y(n));" % (suffix, index))
            index += 1
    lines.append("  TAPCELL_ASAP7_75t_R tap_0 ();")
    lines.append("  FILLERxp5_ASAP7_75t_R fill_0 ();")
    lines.append("  fakeram_256x64 u_ram (.clk(a));")
    lines.append(extra)
    lines.append("  assign y = n;")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def def_file(counts, declared=None):
    rows = []
    for suffix, count in counts.items():
        for index in range(count):
            rows.append("    - u_%s_%d NAND2xp5_ASAP7_75t_%s + PLACED ( %d 0 ) N ;"
                        % (suffix, index, suffix, index * 54))
    rows.append("    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 0 ) N ;")
    rows.append("    - DECAP_0 DECAPx4_ASAP7_75t_SL + PLACED ( 0 270 ) N ;")
    rows.append("    - u_slice_0 vba_slice + FIXED ( 0 1000 ) N ;")
    total = declared if declared is not None else len(rows)
    return ("VERSION 5.8 ;\nDESIGN vba_top ;\nUNITS DISTANCE MICRONS 1000 ;\n"
            "COMPONENTS %d ;\n%s\nEND COMPONENTS\nEND DESIGN\n" % (total, "\n".join(rows)))


class VtShareTest(unittest.TestCase):

    def run_script(self, name, text, *options):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, name)
            with open(path, "w") as handle:
                handle.write(text)
            result = subprocess.run([sys.executable, SCRIPT, path] + list(options),
                                    capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def test_verilog_below_limit(self):
        code, output = self.run_script("level.v", netlist({"R": 50, "L": 20, "SL": 30}))
        self.assertEqual(code, 0, output)
        self.assertIn("SLVT share 30.00%", output)
        self.assertRegex(output, r"tap, fill and decap\s+2")
        self.assertIn("fakeram_256x64 x1", output)

    def test_verilog_above_limit(self):
        code, output = self.run_script("level.v", netlist({"R": 50, "L": 14, "SL": 36}))
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL: SLVT share 36.00%", output)

    def test_limit_is_inclusive(self):
        code, output = self.run_script("level.v", netlist({"R": 65, "SL": 35}))
        self.assertEqual(code, 0, output)

    def test_def_below_and_above_limit(self):
        code, output = self.run_script("level.def", def_file({"R": 7, "SL": 3}))
        self.assertEqual(code, 0, output)
        self.assertIn("SLVT share 30.00%", output)
        self.assertIn("vba_slice x1", output)
        code, output = self.run_script("level.def", def_file({"R": 6, "SL": 4}))
        self.assertEqual(code, 1, output)

    def test_hierarchy_is_flattened(self):
        text = netlist({"R": 10}, extra="  leaf u_leaf_0 (.a(a));\n  leaf u_leaf_1 (.a(a));")
        text += ("module leaf (a);\n  input a;\n  wire b;\n"
                 "  INVx1_ASAP7_75t_SL u_0 (.A(a), .Y(b));\n"
                 "  INVx1_ASAP7_75t_SL u_1 (.A(b), .Y());\nendmodule\n")
        code, output = self.run_script("level.v", text)
        self.assertEqual(code, 0, output)
        self.assertIn("SLVT share 28.57%", output)

    def test_unparsed_statement_fails(self):
        code, output = self.run_script("level.v", netlist({"R": 10}, extra="  always @(a) y = a;"))
        self.assertEqual(code, 1, output)
        self.assertIn("not understood", output)

    def test_short_def_fails(self):
        code, output = self.run_script("level.def", def_file({"R": 10}, declared=20))
        self.assertEqual(code, 1, output)

    def test_missing_file_fails(self):
        result = subprocess.run([sys.executable, SCRIPT, "/nonexistent/level.v"],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 1)

    def test_no_standard_cells_fails(self):
        code, output = self.run_script("level.v", netlist({}))
        self.assertEqual(code, 1, output)
        self.assertIn("no standard cells", output)


if __name__ == "__main__":
    unittest.main()

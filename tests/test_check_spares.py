# ==============================================================================
# test_check_spares.py : spare cell check on made-up layouts
# ==============================================================================

import importlib.util
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_spares.py")

MIX = """set ::spare_mix {
  INVx2_ASAP7_75t_L     inv    2
  NAND2x1_ASAP7_75t_L   nand2  1
  DFFHQNx1_ASAP7_75t_L  dff    1
}
set ::spare_tie TIELOx1_ASAP7_75t_L
"""

REGIONS = """# region  reach_um  patterns
unit        40        u_unit.*
ports       40        cfg_*
"""

INPUTS = {
    "INVx2_ASAP7_75t_L": ["A"],
    "NAND2x1_ASAP7_75t_L": ["A", "B"],
    "DFFHQNx1_ASAP7_75t_L": ["CLK", "D"],
}

DBU = 2000


class Layout:
    """Components and nets of a small level, in microns until written."""

    def __init__(self):
        self.components = {}
        self.nets = {}
        self.uses = {}

    def add(self, name, master, x, y, status="PLACED"):
        self.components[name] = (master, x, y, status)

    def connect(self, net, instance, pin, use="SIGNAL"):
        self.nets.setdefault(net, []).append((instance, pin))
        self.uses.setdefault(net, use)

    def disconnect(self, instance, pin):
        for connections in self.nets.values():
            if (instance, pin) in connections:
                connections.remove((instance, pin))

    def remove(self, instance):
        del self.components[instance]
        for connections in self.nets.values():
            connections[:] = [item for item in connections if item[0] != instance]

    def text(self):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN unit_level ;",
                 "UNITS DISTANCE MICRONS %d ;" % DBU, "DIEAREA ( 0 0 ) ( %d %d ) ;" % (400 * DBU, 200 * DBU),
                 "PINS 1 ;", "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL ;", "END PINS",
                 "COMPONENTS %d ;" % len(self.components)]
        for name, (master, x, y, status) in self.components.items():
            if status == "UNPLACED":
                lines.append("    - %s %s + UNPLACED ;" % (name, master))
            else:
                lines.append("    - %s %s + SOURCE DIST + %s ( %d %d ) N ;"
                             % (name, master, status, round(x * DBU), round(y * DBU)))
        lines.append("END COMPONENTS")
        lines.append("SPECIALNETS 1 ;")
        lines.append("    - VDD ( * VDD ) + USE POWER ;")
        lines.append("END SPECIALNETS")
        lines.append("NETS %d ;" % len(self.nets))
        for name, connections in self.nets.items():
            pins = ["( %s %s )" % item for item in connections]
            lines.append("    - %s %s" % (name, " ".join(pins[:6])))
            for start in range(6, len(pins), 6):
                lines.append("      %s" % " ".join(pins[start:start + 6]))
            lines.append("      + USE %s" % self.uses[name])
            lines.append("      + ROUTED M2 ( 1000 2000 ) ( 3000 * ) M2_M3\n      NEW M3 ( 3000 2000 ) ( * 5000 ) ;")
        lines.append("END NETS")
        lines.append("END DESIGN")
        return "\n".join(lines) + "\n"


def good_layout():
    layout = Layout()
    layout.connect("clk", "PIN", "clk")

    # Two clusters, the second clocked from a tree net
    for cluster, (x, y), clock in (("unit_00", (20, 20), "clk"), ("unit_01", (80, 20), "ctsbuf_net_3")):
        tie = "spare_%s_tielo" % cluster
        zero = "spare_%s_zero" % cluster
        layout.add(tie, "TIELOx1_ASAP7_75t_L", x, y)
        layout.connect(zero, tie, "L")
        cells = [("inv", "INVx2_ASAP7_75t_L", 0), ("inv", "INVx2_ASAP7_75t_L", 1),
                 ("nand2", "NAND2x1_ASAP7_75t_L", 0), ("dff", "DFFHQNx1_ASAP7_75t_L", 0)]
        for offset, (kind, master, index) in enumerate(cells, 1):
            name = "spare_%s_%s_%d" % (cluster, kind, index)
            layout.add(name, master, x + offset, y)
            for pin in INPUTS[master]:
                if pin == "CLK":
                    layout.connect(clock, name, pin, "CLOCK")
                else:
                    layout.connect(zero, name, pin)

    # Registers of both regions, with escaped bus bits
    for index in range(20):
        name = "u_unit.q_reg\\[%d\\]$_DFF_P_" % index
        layout.add(name, "DFFHQNx1_ASAP7_75t_L", 10 + 4 * index, 25)
        layout.connect("clk", name, "CLK")
        layout.connect("n_d%d" % index, name, "D")
        layout.connect("n_q%d" % index, name, "QN")
    layout.add("cfg_mode_reg", "DFFHQNx1_ASAP7_75t_L", 25, 10)
    layout.connect("clk", "cfg_mode_reg", "CLK")

    # Logic, so that every master shows its pins
    for index in range(20):
        name = "u_logic_%d" % index
        layout.add(name, "NAND2x1_ASAP7_75t_L", 10 + 5 * index, 50)
        layout.connect("n_q%d" % index, name, "A")
        layout.connect("n_q%d" % ((index + 1) % 20), name, "B")
        layout.connect("n_d%d" % index, name, "Y")

    # Cells outside the share
    for index in range(1000):
        layout.add("FILLER_%d" % index, "FILLERxp5_ASAP7_75t_R", (index % 200) * 0.5, 100)
    layout.add("TAP_0", "TAPCELL_ASAP7_75t_R", 0, 0, "FIXED")
    layout.add("DECAP_0", "DECAPx4_ASAP7_75t_L", 5, 0)
    layout.add("u_ram", "fakeram_256x64", 200, 100, "FIXED")
    return layout


class CheckSparesTest(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)
        self.mix = self.write("spares.tcl", MIX)
        self.regions = self.write("spare_regions.txt", REGIONS)

    def write(self, name, text):
        path = os.path.join(self.folder.name, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def check(self, layout, *options, regions=None):
        path = self.write("level.def", layout.text() if isinstance(layout, Layout) else layout)
        command = [sys.executable, CHECK, "--def", path, "--regions", regions or self.regions,
                   "--mix", self.mix] + list(options)
        result = subprocess.run(command, capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def test_good_layout_passes(self):
        out = os.path.join(self.folder.name, "report.txt")
        code, output = self.check(good_layout(), "--out", out)
        self.assertEqual(code, 0, output)
        self.assertIn("PASS  share        15.69% (8 spare cells, 51 placed standard cells", output)
        self.assertIn("PASS  clusters     2 clusters", output)
        self.assertIn("PASS  connections  8 spares free, 0 used", output)
        self.assertIn("LVT 8", output)
        self.assertRegex(output, r"unit\s+40.0\s+20\s+2\s+33.0\s+33.0")
        with open(out) as handle:
            self.assertIn("check_spares: PASS", handle.read())

    def test_cluster_missing_a_kind(self):
        layout = good_layout()
        layout.remove("spare_unit_01_nand2_0")
        code, output = self.check(layout)
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL  clusters", output)
        self.assertIn("unit_01: 1 of 1 nand2 cells missing", output)

    def test_wrong_master_in_cluster(self):
        layout = good_layout()
        master, x, y, status = layout.components["spare_unit_00_inv_1"]
        layout.components["spare_unit_00_inv_1"] = ("INVx2_ASAP7_75t_SL", x, y, status)
        code, output = self.check(layout)
        self.assertEqual(code, 1, output)
        self.assertIn("spare_unit_00_inv_1 is INVx2_ASAP7_75t_SL, not INVx2_ASAP7_75t_L", output)
        self.assertIn("SLVT 1, LVT 7", output)

    def test_register_beyond_reach(self):
        layout = good_layout()
        layout.add("u_unit.far_reg\\[3\\]", "DFFHQNx1_ASAP7_75t_L", 160, 80)
        code, output = self.check(layout)
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL  reach", output)
        self.assertIn("unit: 1 of 21 registers beyond 40 um, worst u_unit.far_reg[3] at 138.0 um", output)

    def test_register_of_no_region_is_measured(self):
        layout = good_layout()
        code, output = self.check(layout)
        self.assertIn("other             -         0", output)
        layout.add("rst_q$_DFF_P_", "DFFHQNx1_ASAP7_75t_L", 160, 80)
        code, output = self.check(layout)
        self.assertEqual(code, 0, output)
        self.assertRegex(output, r"other\s+-\s+1\s+-\s+138.0\s+138.0\s+registers of no region, worst rst_q")

    def test_region_without_registers(self):
        regions = self.write("other_regions.txt", REGIONS + "xbar 40 u_xbar.*\n")
        code, output = self.check(good_layout(), regions=regions)
        self.assertEqual(code, 1, output)
        self.assertIn("xbar: no placed register matches u_xbar.*", output)

    def test_share_under_one_percent(self):
        layout = good_layout()
        for index in range(800):
            layout.add("u_logic_extra_%d" % index, "INVx1_ASAP7_75t_R", (index % 300) * 0.5, 150)
        code, output = self.check(layout)
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL  share        0.94%", output)

    def test_spare_input_not_tied(self):
        layout = good_layout()
        layout.disconnect("spare_unit_00_nand2_0", "B")
        code, output = self.check(layout)
        self.assertEqual(code, 1, output)
        self.assertIn("spare_unit_00_nand2_0: input B on no net, not on spare_unit_00_zero", output)

    def test_spare_input_on_other_cluster_tie(self):
        layout = good_layout()
        layout.disconnect("spare_unit_00_inv_0", "A")
        layout.connect("spare_unit_01_zero", "spare_unit_00_inv_0", "A")
        code, output = self.check(layout)
        self.assertEqual(code, 1, output)
        self.assertIn("input A on spare_unit_01_zero, not on spare_unit_00_zero", output)

    def test_spare_clock_on_data_net(self):
        layout = good_layout()
        layout.disconnect("spare_unit_01_dff_0", "CLK")
        layout.connect("n_d4", "spare_unit_01_dff_0", "CLK")
        code, output = self.check(layout)
        self.assertEqual(code, 1, output)
        self.assertIn("spare_unit_01_dff_0: CLK on n_d4, not on a clock net", output)

    def test_used_spare_passes(self):
        layout = good_layout()
        layout.disconnect("spare_unit_00_nand2_0", "A")
        layout.disconnect("spare_unit_00_nand2_0", "B")
        layout.connect("n_q2", "spare_unit_00_nand2_0", "A")
        layout.connect("n_q3", "spare_unit_00_nand2_0", "B")
        layout.connect("eco_fix", "spare_unit_00_nand2_0", "Y")
        layout.connect("eco_fix", "u_logic_7", "A")
        code, output = self.check(layout)
        self.assertEqual(code, 0, output)
        self.assertIn("7 spares free, 1 used", output)
        self.assertRegex(output, r"spare_unit_00_nand2_0\s+NAND2x1_ASAP7_75t_L\s+A=n_q2 B=n_q3 Y=eco_fix")
        self.assertRegex(output, r"nand2\s+NAND2x1_ASAP7_75t_L\s+1\s+2\s+1\s+1")

    def test_used_spare_input_still_tied(self):
        layout = good_layout()
        layout.disconnect("spare_unit_00_nand2_0", "A")
        layout.connect("n_q2", "spare_unit_00_nand2_0", "A")
        layout.connect("eco_fix", "spare_unit_00_nand2_0", "Y")
        code, output = self.check(layout)
        self.assertEqual(code, 1, output)
        self.assertIn("spare_unit_00_nand2_0 (used): input B still on spare_unit_00_zero", output)

    def test_pin_directions_from_lef(self):
        lef = ["VERSION 5.8 ;"]
        for master, pins in list(INPUTS.items()) + [("TIELOx1_ASAP7_75t_L", [])]:
            lef.append("MACRO %s" % master)
            for pin in pins:
                lef += ["  PIN %s" % pin, "    DIRECTION INPUT ;", "  END %s" % pin]
            output = "L" if master.startswith("TIELO") else "QN" if master.startswith("DFF") else "Y"
            lef += ["  PIN %s" % output, "    DIRECTION OUTPUT ;", "  END %s" % output,
                    "  PIN VDD", "    DIRECTION INOUT ;", "    USE POWER ;", "  END VDD", "END %s" % master]
        path = self.write("cells.lef", "\n".join(lef) + "\nEND LIBRARY\n")
        code, output = self.check(good_layout(), "--lef", path)
        self.assertEqual(code, 0, output)

        # Without logic cells the DEF shows no B pin, so only the LEF finds it open.
        layout = good_layout()
        for index in range(20):
            layout.remove("u_logic_%d" % index)
        layout.disconnect("spare_unit_00_nand2_0", "B")
        layout.disconnect("spare_unit_01_nand2_0", "B")
        code, output = self.check(layout, "--lef", path)
        self.assertEqual(code, 1, output)
        self.assertIn("spare_unit_01_nand2_0: input B on no net", output)

    def test_unreadable_inputs(self):
        text = good_layout().text()
        cases = {
            "missing file": None,
            "truncated": text[:len(text) // 2],
            "truncated in NETS": text[:text.rindex("END NETS")],
            "no NETS": text[:text.index("\nNETS ") + 1] + "END DESIGN\n",
            "bad component": text.replace("    - TAP_0", "    TAP_0", 1),
            "bad count": text.replace("COMPONENTS ", "COMPONENTS 9", 1),
            "unknown instance": text.replace("( u_logic_3 A )", "( u_nowhere A )", 1),
        }
        for case, content in cases.items():
            with self.subTest(case=case):
                if content is None:
                    code, output = self.run_missing()
                else:
                    code, output = self.check(content)
                self.assertEqual(code, 2, output)
                self.assertIn("check_spares: FAIL: cannot check", output)

    def run_missing(self):
        command = [sys.executable, CHECK, "--def", os.path.join(self.folder.name, "none.def"),
                   "--regions", self.regions, "--mix", self.mix]
        result = subprocess.run(command, capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def test_unreadable_mix_and_regions(self):
        self.write("spares.tcl", "set ::spare_tie TIELOx1_ASAP7_75t_L\n")
        code, output = self.check(good_layout())
        self.assertEqual(code, 2, output)
        self.assertIn("no 'set ::spare_mix {...}' block", output)
        self.write("spares.tcl", MIX)
        regions = self.write("bad_regions.txt", "unit forty u_unit.*\n")
        code, output = self.check(good_layout(), regions=regions)
        self.assertEqual(code, 2, output)
        self.assertIn("reach 'forty' is not a number", output)

    def test_project_mix_is_read(self):
        spec = importlib.util.spec_from_file_location("check_spares", CHECK)
        module = importlib.util.module_from_spec(spec)
        spec.loader.exec_module(module)
        mix, tie = module.read_mix(os.path.join(ROOT, "flow", "vba_slice", "spares.tcl"))
        self.assertTrue(tie.startswith("TIELO"))
        self.assertTrue(mix)
        for kind, master, count in mix:
            self.assertRegex(master, r"_ASAP7_75t_(R|L|SL)$")
            self.assertGreater(count, 0)
        for level in ("vba_slice", "vba_top"):
            regions = module.read_regions(os.path.join(ROOT, "flow", level, "spare_regions.txt"))
            self.assertTrue(all(reach > 0 for _, reach, _, _ in regions))

if __name__ == "__main__":
    unittest.main()

# ==============================================================================
# test_check_floorplan.py : floorplan check on made-up layouts
# ==============================================================================

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHECK = os.path.join(ROOT, "scripts", "check_floorplan.py")

SLICE_WIDTH = 227160
SLICE_HEIGHT = 157950
SLICES = {
    "u_slice_0": (28080, 48600, "N"),
    "u_slice_1": (266064, 48600, "FN"),
    "u_slice_2": (28080, 217240, "N"),
    "u_slice_3": (266064, 217240, "FN"),
}
DIE = (494316, 376380)

LEF = """VERSION 5.8 ;
MACRO vba_slice
  CLASS BLOCK ;
  SIZE 227.160 BY 157.950 ;
%(slice_pins)s
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
%(power)s
    END
  END VDD
END vba_slice
MACRO fakeram_256x64
  CLASS BLOCK ;
  SIZE 16.720 BY 42.000 ;
END fakeram_256x64
MACRO SDFHx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.404 BY 0.270 ;
  PIN D DIRECTION INPUT ; END D
  PIN SI DIRECTION INPUT ; END SI
  PIN SE DIRECTION INPUT ; END SE
  PIN CLK DIRECTION INPUT ; END CLK
  PIN QN DIRECTION OUTPUT ; END QN
END SDFHx1_ASAP7_75t_R
MACRO DFFHQNx1_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.080 BY 0.270 ;
  PIN D DIRECTION INPUT ; END D
  PIN CLK DIRECTION INPUT ; END CLK
  PIN QN DIRECTION OUTPUT ; END QN
END DFFHQNx1_ASAP7_75t_R
MACRO BUFx2_ASAP7_75t_R
  CLASS CORE ;
  SIZE 0.324 BY 0.270 ;
  PIN A DIRECTION INPUT ; END A
  PIN Y DIRECTION OUTPUT ; END Y
END BUFx2_ASAP7_75t_R
END LIBRARY
"""

CONFIG = """export DESIGN_NAME       = vba_top
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
"""


def slice_lef():
    pins = []
    for direction, name in (("INPUT", "scan_in"), ("OUTPUT", "scan_out")):
        for bit in range(4):
            pins.append("  PIN %s[%d]\n    DIRECTION %s ;\n  END %s[%d]" % (name, bit, direction, name, bit))
    power = []
    y = 1.976
    while y < 157.0:
        power.append("      LAYER M6 ;\n      RECT 1.080 %.3f 226.080 %.3f ;" % (y - 0.144, y + 0.144))
        y += 5.44
    return LEF % {"slice_pins": "\n".join(pins), "power": "\n".join(power)}


def good_layout():
    """Components, pins, nets and other sections of a layout that meets every target."""
    layout = {"components": [], "pins": [], "nets": [], "blockages": [], "wires": []}
    for name, (x, y, orient) in SLICES.items():
        layout["components"].append((name, "vba_slice", x, y, orient))
        layout["blockages"].append((x, y, x + SLICE_WIDTH, y + SLICE_HEIGHT))
    for index in range(4):
        layout["components"].append(("u_records_ram_%d" % index, "fakeram_256x64", 399356 + 23000 * index, 3312, "N"))
    for side, names in (("west", ["s_axis_tdata[0]", "s_axis_tvalid"]), ("east", ["m_axis_tdata[0]", "m_axis_tvalid"]),
                        ("south", ["clk", "rst_n", "scan_en"])):
        for offset, name in enumerate(names):
            layout["pins"].append((name, "INPUT", side, 60000 + 1000 * offset))
    for chain in range(16):
        flop = "u_xbar_scan_%d" % chain
        layout["components"].append((flop, "SDFHx1_ASAP7_75t_R", 100000 + 2000 * chain, 20000, "N"))
        layout["pins"].append(("scan_in[%d]" % chain, "INPUT", "south", 150000 + 1000 * chain))
        layout["pins"].append(("scan_out[%d]" % chain, "OUTPUT", "south", 250000 + 1000 * chain))
        layout["nets"].append(("scan_in_%d" % chain, [("PIN", "scan_in[%d]" % chain), (flop, "SI")]))
        target = "u_slice_%d" % (chain // 4)
        layout["nets"].append(("scan_link_%d" % chain, [(flop, "QN"), (target, "scan_in[%d]" % (chain % 4))]))
        layout["nets"].append(("scan_out_%d" % chain, [(target, "scan_out[%d]" % (chain % 4)),
                                                       ("PIN", "scan_out[%d]" % chain)]))
    layout["tracks"] = [(80, 2575, 192), (144, 2574, 192)]
    return layout


def side_box(side, position):
    if side == "west":
        return (0, position)
    if side == "east":
        return (DIE[0] - 24, position)
    if side == "north":
        return (position, DIE[1] - 24)
    return (position, 0)


def write_def(path, layout):
    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN vba_top ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( %d %d ) ;" % DIE]
    for row in range(1386):
        lines.append("ROW ROW_%d site 1080 %d N DO 9114 BY 1 STEP 54 0 ;" % (row, 1080 + 270 * row))
    for start, count, step in layout["tracks"]:
        lines.append("TRACKS X %d DO %d STEP %d LAYER M7 ;" % (start, count, step))
    lines.append("COMPONENTS %d ;" % len(layout["components"]))
    for name, master, x, y, orient in layout["components"]:
        lines.append("    - %s %s + PLACED ( %d %d ) %s ;" % (name, master, x, y, orient))
    lines.append("END COMPONENTS")
    lines.append("PINS %d ;" % len(layout["pins"]))
    for name, direction, side, position in layout["pins"]:
        x, y = side_box(side, position)
        lines.append("    - %s + NET %s + DIRECTION %s + USE SIGNAL" % (name, name, direction))
        lines.append("      + PORT + LAYER M5 ( 0 0 ) ( 24 24 ) + PLACED ( %d %d ) N ;" % (x, y))
    lines.append("END PINS")
    lines.append("BLOCKAGES %d ;" % len(layout["blockages"]))
    for box in layout["blockages"]:
        lines.append("    - PLACEMENT RECT ( %d %d ) ( %d %d ) ;" % box)
    lines.append("END BLOCKAGES")
    lines.append("NETS %d ;" % (len(layout["nets"]) + len(layout["wires"])))
    for name, connections in layout["nets"]:
        lines.append("    - %s %s + USE SIGNAL ;" % (name, " ".join("( %s %s )" % item for item in connections)))
    for name, x, y1, y2 in layout["wires"]:
        lines.append("    - %s ( PIN %s ) + ROUTED M7 ( %d %d ) ( * %d ) ;" % (name, name, x, y1, y2))
    lines.append("END NETS")
    stacks = layout.get("stacks", [])
    if stacks:
        lines.append("SPECIALNETS 1 ;")
        lines.append("    - VDD ( * VDD ) + USE POWER")
        for index, (x, y) in enumerate(stacks):
            lines.append("      %s M6 0 + SHAPE STRIPE ( %d %d ) VIA67" % ("+ ROUTED" if index == 0 else "NEW", x, y))
            lines.append("      NEW M7 0 + SHAPE STRIPE ( %d %d ) VIA78" % (x, y))
        lines.append("    ;")
        lines.append("END SPECIALNETS")
    lines.append("END DESIGN")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


class FloorplanCheck(unittest.TestCase):
    def run_check(self, layout):
        with tempfile.TemporaryDirectory() as folder:
            lef = os.path.join(folder, "cells.lef")
            config = os.path.join(folder, "config.mk")
            def_file = os.path.join(folder, "placed.def")
            with open(lef, "w") as handle:
                handle.write(slice_lef())
            with open(config, "w") as handle:
                handle.write(CONFIG)
            write_def(def_file, layout)
            result = subprocess.run([sys.executable, CHECK, "--level", "top", "--def", def_file,
                                     "--config", config, "--lef", lef],
                                    capture_output=True, text=True)
        failed = [line.split()[1:3] for line in result.stdout.splitlines() if line.startswith("FAIL")]
        return result.returncode, [" ".join(words) for words in failed], result.stdout

    def assert_fails(self, layout, item):
        code, failed, output = self.run_check(layout)
        self.assertEqual(code, 1, output)
        self.assertTrue(any(name.startswith(item) for name in failed), output)

    def test_good_layout_passes(self):
        code, failed, output = self.run_check(good_layout())
        self.assertEqual(code, 0, output)
        self.assertEqual(failed, [], output)

    def test_cell_over_slice(self):
        layout = good_layout()
        layout["components"].append(("u_xbar_stray", "BUFx2_ASAP7_75t_R", 100000, 100000, "N"))
        self.assert_fails(layout, "keep-outs")

    def test_pin_on_north_edge(self):
        layout = good_layout()
        layout["pins"].append(("m_axis_tlast", "OUTPUT", "north", 200000))
        self.assert_fails(layout, "pin sides")

    def test_mirrored_slice_in_the_west(self):
        layout = good_layout()
        layout["components"] = [(n, m, x, y, "FN" if n == "u_slice_0" else o) for n, m, x, y, o in layout["components"]]
        self.assert_fails(layout, "macro orientation")

    def test_wide_channel(self):
        layout = good_layout()
        layout["components"] = [(n, m, x, y + (20000 if n == "u_slice_3" else 0), o)
                                for n, m, x, y, o in layout["components"]]
        self.assert_fails(layout, "channels")

    def test_reserved_m7_track_defined(self):
        layout = good_layout()
        layout["tracks"] = [(16, 7724, 64)]
        self.assert_fails(layout, "M7 tracks")

    def test_wire_on_reserved_m7_track(self):
        layout = good_layout()
        layout["wires"].append(("rst_n", 16 + 64 * 300, 10000, 90000))
        self.assert_fails(layout, "M7 reserved")

    def test_stack_on_usable_track(self):
        layout = good_layout()
        layout["stacks"] = [(16 + 64 * 301, 50000), (16 + 64 * 325, 50000)]
        code, failed, output = self.run_check(layout)
        self.assertEqual(code, 0, output)

    def test_stack_on_reserved_track(self):
        layout = good_layout()
        layout["stacks"] = [(16 + 64 * 301, 50000), (16 + 64 * 300, 50000)]
        self.assert_fails(layout, "M7 reserved")

    def test_broken_scan_chain(self):
        layout = good_layout()
        layout["nets"] = [(n, c) for n, c in layout["nets"] if n != "scan_link_5"]
        self.assert_fails(layout, "scan chains")

    def test_spare_flop_off_the_chains(self):
        layout = good_layout()
        layout["components"].append(("spare_config_00_dff_0", "DFFHQNx1_ASAP7_75t_R", 120000, 30000, "N"))
        code, failed, output = self.run_check(layout)
        self.assertEqual(code, 0, output)
        self.assertIn("1 spare flip-flops off the chains", output)

    def test_plain_flop_without_scan(self):
        layout = good_layout()
        layout["components"].append(("u_xbar_plain", "DFFHQNx1_ASAP7_75t_R", 120000, 30000, "N"))
        self.assert_fails(layout, "scan chains")

    def test_spare_flop_on_a_chain(self):
        layout = good_layout()
        spare = "spare_xbar_00_dff_0"
        layout["components"].append((spare, "SDFHx1_ASAP7_75t_R", 120000, 30000, "N"))
        layout["nets"] = [(n, c) for n, c in layout["nets"] if n != "scan_link_5"]
        layout["nets"].append(("scan_link_5a", [("u_xbar_scan_5", "QN"), (spare, "SI")]))
        layout["nets"].append(("scan_link_5b", [(spare, "QN"), ("u_slice_1", "scan_in[1]")]))
        self.assert_fails(layout, "scan chains")


if __name__ == "__main__":
    unittest.main()

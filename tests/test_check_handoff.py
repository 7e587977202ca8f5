# ==============================================================================
# test_check_handoff.py : hand-off check on made-up views
# ==============================================================================

import contextlib
import io
import os
import shutil
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "scripts"))

import check_handoff  # noqa: E402

NAME = "blk"
CORNERS = ("slow", "fast", "typical")
MODES = ("func", "shift")

DEF_TEXT = """\
VERSION 5.8 ;
DESIGN blk ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 8000 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 5 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M6 ( -4000 -144 ) ( 4000 144 )
        + FIXED ( 5000 2000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M6 ( -4000 -144 ) ( 4000 144 )
        + FIXED ( 5000 6000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 5016 42 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 42 4000 ) N ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 9958 4000 ) N ;
END PINS
END DESIGN
"""


def lef_text(size="10 BY 8", pins=("clk", "din", "dout"), dout_x=(9.916, 10.0), m7=((0.064, 1.0, 0.096, 7.0),)):
    shapes = {
        "clk": ("INPUT", "M5", (5.004, 0.0, 5.028, 0.084)),
        "din": ("INPUT", "M4", (0.0, 3.988, 0.084, 4.012)),
        "dout": ("OUTPUT", "M4", (dout_x[0], 3.988, dout_x[1], 4.012)),
    }
    lines = ["VERSION 5.8 ;", "MACRO blk", "  CLASS BLOCK ;", "  SIZE %s ;" % size]
    for pin in pins:
        direction, layer, box = shapes[pin]
        lines += ["  PIN %s" % pin, "    DIRECTION %s ;" % direction, "    USE SIGNAL ;", "    PORT",
                  "      LAYER %s ;" % layer, "        RECT %.3f %.3f %.3f %.3f ;" % box, "    END", "  END %s" % pin]
    for pin, use, y in (("VDD", "POWER", 2.0), ("VSS", "GROUND", 6.0)):
        lines += ["  PIN %s" % pin, "    DIRECTION INOUT ;", "    USE %s ;" % use, "    PORT",
                  "      LAYER M6 ;", "        RECT 1 %.3f 9 %.3f ;" % (y - 0.144, y + 0.144), "    END", "  END %s" % pin]
    lines += ["  OBS", "    LAYER M1 ;", "     RECT 0 0 10 8 ;", "    LAYER M7 ;"]
    lines += ["     RECT %.3f %.3f %.3f %.3f ;" % box for box in m7]
    lines += ["  END", "END blk", "END LIBRARY"]
    return "\n".join(lines) + "\n"


def liberty_text(corner, shift=0.0):
    base = {"slow": 100.0, "fast": 50.0, "typical": 75.0}[corner]
    return """\
library (blk_%(corner)s) {
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  lu_table_template(delay) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,100");
    index_2("1,21");
  }
  lu_table_template(check) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,100");
    index_2("0,100");
  }
  lu_table_template(tree) {
    variable_1 : input_net_transition;
    index_1("0,100");
  }
  cell (blk) {
    pin("clk") {
      direction : input;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(tree) { values("%(tree_min)s,%(tree_min_far)s"); }
        cell_fall(tree) { values("%(tree_min)s,%(tree_min_far)s"); }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(tree) { values("%(tree_max)s,%(tree_max_far)s"); }
        cell_fall(tree) { values("%(tree_max)s,%(tree_max_far)s"); }
      }
    }
    pin("din") {
      direction : input;
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(check) { values("-20,-10", "0,10"); }
        fall_constraint(check) { values("-22,-12", "-2,8"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(check) { values("40,30", "50,40"); }
        fall_constraint(check) { values("42,32", "52,42"); }
      }
    }
    pin("dout") {
      direction : output;
      capacitance : 1.0;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        sdf_cond : "1'b1";
        cell_rise(delay) { values("%(early)s,%(early_far)s", "%(early_slow)s,%(early_slow_far)s"); }
        cell_fall(delay) { values("%(early)s,%(early_far)s", "%(early_slow)s,%(early_slow_far)s"); }
      }
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(delay) { values("%(late)s,%(late_far)s", "%(late_slow)s,%(late_slow_far)s"); }
        cell_fall(delay) { values("%(late)s,%(late_far)s", "%(late_slow)s,%(late_slow_far)s"); }
      }
    }
  }
}
""" % {
        "corner": corner,
        "tree_min": base, "tree_min_far": base + 20,
        "tree_max": base + 10, "tree_max_far": base + 30,
        "early": 2 * base + shift, "early_far": 2 * base + 40 + shift,
        "early_slow": 2 * base + 20, "early_slow_far": 2 * base + 60,
        "late": 2 * base + 10 + shift, "late_far": 2 * base + 50 + shift,
        "late_slow": 2 * base + 30, "late_slow_far": 2 * base + 70,
    }


def sdc_text(extra=""):
    return """\
# written out
create_clock -name clk -period 740.7000 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram/fakeram}]
set_load -pin_load 10.0000 [get_ports {dout}]
set_input_delay 300.0000 -clock [get_clocks {clk}] -max -reference_pin [get_pins {u_reg$_DFF_P_/CLK}] [get_ports {din}]
%s""" % extra


def arcs_text(corner):
    base = {"slow": 100.0, "fast": 50.0, "typical": 75.0}[corner]
    # dout drives 10 fF of load and 1 fF of its own, halfway along the table
    late = (2 * base + 10 + 20) * 1.05
    early = (2 * base + 20) * 0.95
    lines = []
    for edge in ("rise", "fall"):
        lines.append("output dout %s max %.2f" % (edge, late))
        lines.append("output dout %s min %.2f" % (edge, early))
    lines += ["input din rise setup -20.00", "input din rise hold 40.00",
              "input din fall setup -22.00", "input din fall hold 42.00"]
    lines += ["clock pins 10", "clock earliest %.2f" % (base * 0.95),
              "clock mean %.2f" % (base * 1.0), "clock latest %.2f" % ((base + 10) * 1.05)]
    return "\n".join(lines) + "\n"


FIGURES = "clocks 1\nsetup_wns 14.95\nsetup_tns 0.00\nhold_wns 19.22\nhold_tns 0.00\nregister_mean 229.04\n"

NETLIST = """\
module blk (clk, din, dout);
 input clk;
 input din;
 output dout;
 SDFHx1_ASAP7_75t_R u_reg (.CLK(clknet_0_clk), .D(din), .QN(dout));
 BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clknet_0_clk));
endmodule
"""


class HandoffCheckTest(unittest.TestCase):

    def setUp(self):
        self.folder = tempfile.mkdtemp()
        self.views = os.path.join(self.folder, "views")
        self.timing = os.path.join(self.folder, "timing")
        os.makedirs(self.views)
        os.makedirs(self.timing)
        self.def_path = os.path.join(self.folder, "blk.def")
        self.write(self.def_path, DEF_TEXT)
        self.write(self.view(".lef"), lef_text())
        self.write(self.view(".v"), NETLIST)
        for corner in CORNERS:
            self.write(self.view("_%s.lib" % corner), liberty_text(corner))
            self.write(self.view("_%s.spef" % corner), '*SPEF "IEEE 1481-1998"\n*DESIGN "blk"\n')
            self.write(os.path.join(self.timing, "arcs_%s.txt" % corner), arcs_text(corner))
            for mode in MODES:
                self.write(self.view(".%s.%s.sdc" % (mode, corner)), sdc_text())
                for source in ("project", "handoff"):
                    self.write(os.path.join(self.timing, "sdc_%s_%s_%s.txt" % (mode, corner, source)), FIGURES)
        self.write_gds(child_empty=False)

    def tearDown(self):
        shutil.rmtree(self.folder)

    def view(self, suffix):
        return os.path.join(self.views, NAME + suffix)

    @staticmethod
    def write(path, text):
        with open(path, "w") as handle:
            handle.write(text)

    def write_gds(self, child_empty):
        import klayout.db as db
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell(NAME)
        child = layout.create_cell("part")
        sram = layout.create_cell("fakeram_256x64")
        layer = layout.layer(1, 0)
        top.shapes(layer).insert(db.Box(0, 0, 10000, 8000))
        if not child_empty:
            child.shapes(layer).insert(db.Box(0, 0, 1000, 1000))
        top.insert(db.CellInstArray(child.cell_index(), db.Trans(db.Point(1000, 1000))))
        top.insert(db.CellInstArray(sram.cell_index(), db.Trans(db.Point(5000, 1000))))
        layout.write(self.view(".gds"))

    def run_check(self, *extra):
        output = io.StringIO()
        with contextlib.redirect_stdout(output):
            status = check_handoff.main(["--name", NAME, "--views", self.views, "--def", self.def_path,
                                         "--timing", self.timing, "--child", "part", "--reserved-m7"] + list(extra))
        return status, output.getvalue()

    def failed_items(self, text):
        return [line for line in text.splitlines() if line.startswith("FAIL")]

    def assert_fails(self, item):
        status, text = self.run_check()
        self.assertEqual(status, 1, text)
        self.assertTrue(any(item in line for line in self.failed_items(text)), text)

    # --------------------------------------------------------------------------

    def test_matching_views_pass(self):
        status, text = self.run_check()
        self.assertEqual(status, 0, text)
        self.assertIn("pin edges", text)
        self.assertIn("east M4 1, south M5 1, west M4 1", text)

    def test_wrong_lef_size_fails(self):
        self.write(self.view(".lef"), lef_text(size="10 BY 8.27"))
        self.assert_fails("lef size")

    def test_missing_lef_pin_fails(self):
        self.write(self.view(".lef"), lef_text(pins=("clk", "dout")))
        self.assert_fails("lef pin names")

    def test_moved_lef_pin_fails(self):
        self.write(self.view(".lef"), lef_text(dout_x=(9.800, 9.884)))
        self.assert_fails("lef pin shapes")

    def test_obstruction_on_reserved_track_fails(self):
        # Track 0 of the SoC's lattice is centred at 0.016 um, track 3 at 0.208 um
        self.write(self.view(".lef"), lef_text(m7=((0.064, 1.0, 0.096, 7.0), (0.192, 1.0, 0.224, 7.0))))
        self.assert_fails("lef M7 tracks")

    def test_lef_without_m7_obstruction_fails(self):
        self.write(self.view(".lef"), lef_text(m7=()))
        self.assert_fails("lef M7 tracks")

    def test_clock_to_output_off_fails(self):
        self.write(self.view("_fast.lib"), liberty_text("fast", shift=8.0))
        self.assert_fails("lib fast arcs")

    def test_slow_delays_in_fast_view_fail(self):
        self.write(self.view("_fast.lib"), liberty_text("slow"))
        self.assert_fails("lib fast arcs")

    def test_installed_path_in_sdc_fails(self):
        self.write(self.view(".func.slow.sdc"), sdc_text("source /opt/signoff/sdc.tcl\n"))
        self.assert_fails("sdc blk.func.slow.sdc")

    def test_unresolved_budget_in_sdc_fails(self):
        self.write(self.view(".shift.fast.sdc"), sdc_text("set_output_delay $budget [get_ports dout]\n"))
        self.assert_fails("sdc blk.shift.fast.sdc")

    def test_sdc_read_back_differing_fails(self):
        path = os.path.join(self.timing, "sdc_func_fast_handoff.txt")
        self.write(path, FIGURES.replace("setup_wns 14.95", "setup_wns 11.47"))
        self.assert_fails("sdc func fast read back")

    def test_missing_timing_fails(self):
        os.remove(os.path.join(self.timing, "arcs_typical.txt"))
        self.assert_fails("lib typical")

    def test_missing_view_fails(self):
        os.remove(self.view("_typical.spef"))
        self.assert_fails("views")

    def test_empty_child_in_gds_fails(self):
        self.write_gds(child_empty=True)
        self.assert_fails("gds")

    def test_netlist_without_scan_fails(self):
        self.write(self.view(".v"), NETLIST.replace("SDFHx1", "DFFHQNx1"))
        self.assert_fails("netlist")


if __name__ == "__main__":
    unittest.main()

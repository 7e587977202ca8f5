# ==============================================================================
# test_skew_report.py : skew limit on made-up flat timing reports
# ==============================================================================

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "skew_report.py")

EARLY_PIN = "u_config.address_reg[0]/CLK"
LATE_PIN = "u_slice_3/gen_subbank[2].u_subbank.lock_reg[1]/CLK"

LATENCY = """Clock clk
rise -> rise
    min     max
    0.0     0.0 source latency
 %(early)6.1f         network latency %(early_pin)s
        %(late)6.1f network latency %(late_pin)s
---------------
 %(early)6.1f %(late)6.1f latency
        %(skew)6.1f skew

fall -> fall
    min     max
    0.0     0.0 source latency
 %(early)6.1f         network latency %(early_pin)s
        %(late)6.1f network latency %(late_pin)s
---------------
 %(early)6.1f %(late)6.1f latency
        %(skew)6.1f skew

%(extra)s
"""

PAIR = """Clock clk
 %(late)6.1f source latency %(late_pin)s ^
%(target)7.1f target latency %(early_pin)s ^
   22.0 clock uncertainty
    0.0 CRPR
--------------
 %(pair)6.1f %(check)s skew

"""


def write_reports(folder, skews, extra="", arrivals=None):
    stem = os.path.join(folder, "func")
    for corner, skew in skews.items():
        values = {"early": 300.0, "late": 300.0 + skew, "skew": skew, "early_pin": EARLY_PIN,
                  "late_pin": LATE_PIN, "extra": extra}
        with open("%s.latency_%s.txt" % (stem, corner), "w") as handle:
            handle.write(LATENCY % values)
        for check in ("setup", "hold"):
            values.update(check=check, pair=skew + 22.0, target=-300.0)
            with open("%s.skew_%s_%s.txt" % (stem, check, corner), "w") as handle:
                handle.write(PAIR % values)
    if arrivals is not None:
        with open("%s.arrivals.txt" % stem, "w") as handle:
            handle.write("pin master slow_max_rise fast_min_rise\n")
            for pin, slow, fast in arrivals:
                handle.write("%s SDFHx1_ASAP7_75t_R %.1f %.1f\n" % (pin, slow, fast))
    return stem


class SkewReportTest(unittest.TestCase):

    def run_script(self, skews, **options):
        with tempfile.TemporaryDirectory() as folder:
            stem = write_reports(folder, skews, **options)
            result = subprocess.run([sys.executable, SCRIPT, stem], capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def test_passing_report(self):
        code, output = self.run_script({"slow": 95.0, "fast": 61.5})
        self.assertEqual(code, 0, output)
        self.assertIn("PASS: worst skew 95.0 ps", output)
        self.assertIn("no per-pin arrivals", output)

    def test_failing_report(self):
        code, output = self.run_script({"slow": 95.0, "fast": 130.4})
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL: worst skew 130.4 ps (fast clk", output)

    def test_limit_is_inclusive(self):
        code, output = self.run_script({"slow": 120.0, "fast": 80.0})
        self.assertEqual(code, 0, output)

    def test_messages(self):
        code, output = self.run_script({"slow": 50.0, "fast": 40.0},
                                       extra="[INFO ABC-0001] a note from the tool")
        self.assertEqual(code, 0, output)
        self.assertIn("a note from the tool", output)
        code, output = self.run_script({"slow": 50.0, "fast": 40.0},
                                       extra="[ERROR ABC-0002] the tool gave up")
        self.assertEqual(code, 1, output)

    def test_unparsed_line_fails(self):
        code, output = self.run_script({"slow": 50.0, "fast": 40.0}, extra="something else")
        self.assertEqual(code, 1, output)
        self.assertIn("not understood", output)

    def test_missing_corner_fails(self):
        code, output = self.run_script({"slow": 50.0})
        self.assertEqual(code, 1, output)
        self.assertIn("latency_fast.txt not found", output)

    def test_arrivals(self):
        pins = [(EARLY_PIN, 300.0, 150.0), (LATE_PIN, 395.0, 190.0),
                ("u_slice_0/u_walker.idle_reg/CLK", 340.0, 170.0)]
        code, output = self.run_script({"slow": 95.0, "fast": 40.0}, arrivals=pins)
        self.assertEqual(code, 0, output)
        self.assertRegex(output, r"slow  arrivals u_slice_3\s+1 pins")
        pins.append(("u_slice_1/u_pool.state_reg/CLK", 430.0, 200.0))
        code, output = self.run_script({"slow": 95.0, "fast": 40.0}, arrivals=pins)
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL: worst skew 130.0 ps (slow clock pin arrivals)", output)

    def test_arrivals_decide_over_latency(self):
        pins = [(EARLY_PIN, 300.0, 150.0), (LATE_PIN, 395.0, 190.0)]
        code, output = self.run_script({"slow": 135.0, "fast": 40.0}, arrivals=pins)
        self.assertEqual(code, 0, output)
        self.assertIn("PASS: worst skew 95.0 ps (slow clock pin arrivals)", output)


if __name__ == "__main__":
    unittest.main()

# ============================================================================
# test_check_period.py : the period check on the repository and on bad copies
# ============================================================================
import os
import shutil
import sys
import tempfile
import unittest

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
sys.path.insert(0, os.path.join(ROOT, "scripts"))
import check_period  # noqa: E402

FILES = [
    "constraints/vba_clock.sdc",
    "constraints/vba_slice.func.sdc",
    "constraints/vba_top.func.sdc",
    "designs/vba_slice.json",
    "designs/vba_top.json",
    "signoff/vba_slice.toml",
    "signoff/vba_top.toml",
]


class CheckPeriodTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        for name in FILES:
            os.makedirs(os.path.join(self.folder.name, os.path.dirname(name)), exist_ok=True)
            shutil.copy(os.path.join(ROOT, name), os.path.join(self.folder.name, name))

    def tearDown(self):
        self.folder.cleanup()

    def edit(self, name, old, new):
        path = os.path.join(self.folder.name, name)
        with open(path) as handle:
            text = handle.read()
        self.assertIn(old, text)
        with open(path, "w") as handle:
            handle.write(text.replace(old, new, 1))

    def run_check(self):
        return check_period.main(["--root", self.folder.name])

    def test_repository_passes(self):
        self.assertEqual(check_period.main(["--root", ROOT]), 0)

    def test_copy_passes(self):
        self.assertEqual(self.run_check(), 0)

    def test_new_period_alone_fails(self):
        self.edit("constraints/vba_clock.sdc", "set period              666.7", "set period              740.7")
        self.assertEqual(self.run_check(), 1)

    def test_design_description_behind_fails(self):
        self.edit("designs/vba_top.json", '"period_ns": 0.6667', '"period_ns": 0.7407')
        self.assertEqual(self.run_check(), 1)

    def test_missing_goal_fails(self):
        self.edit("signoff/vba_slice.toml", 'figure = "period_ns"', 'figure = "cells"')
        self.assertEqual(self.run_check(), 1)

    def test_stale_port_budget_fails(self):
        self.edit("signoff/vba_slice.toml", "input_ns  = [0.040, 0.4847]", "input_ns  = [0.040, 0.5587]")
        self.assertEqual(self.run_check(), 1)

    def test_own_period_in_sdc_fails(self):
        self.edit("constraints/vba_top.func.sdc", "create_clock", "set period 740.7\ncreate_clock")
        self.assertEqual(self.run_check(), 1)


if __name__ == "__main__":
    unittest.main()

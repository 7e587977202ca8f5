# ============================================================================
# test_same_files.py : the byte comparison on made-up folders
# ============================================================================
import os
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "scripts"))
import same_files  # noqa: E402


class SameFilesTest(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.start = os.path.join(self.folder.name, "start")
        self.final = os.path.join(self.folder.name, "final")
        for folder in (self.start, self.final):
            os.makedirs(folder)
            for name, text in (("a.def", "DESIGN a ;\n"), ("a.v", "module a;\nendmodule\n")):
                with open(os.path.join(folder, name), "w") as handle:
                    handle.write(text)

    def tearDown(self):
        self.folder.cleanup()

    def run_check(self, *names):
        return same_files.main(["--start", self.start, "--final", self.final, *names])

    def test_equal_files_pass(self):
        self.assertEqual(self.run_check("a.def", "a.v"), 0)

    def test_changed_byte_fails(self):
        with open(os.path.join(self.final, "a.def"), "w") as handle:
            handle.write("DESIGN b ;\n")
        self.assertEqual(self.run_check("a.def", "a.v"), 1)

    def test_missing_file_fails(self):
        os.remove(os.path.join(self.final, "a.v"))
        self.assertEqual(self.run_check("a.def", "a.v"), 1)

    def test_list_never_fails(self):
        os.remove(os.path.join(self.final, "a.v"))
        self.assertEqual(same_files.main(["--start", self.start, "--final", self.final, "--list", "a.v"]), 0)


if __name__ == "__main__":
    unittest.main()

# ==============================================================================
# test_scan_chains_spares.py : spare flip-flops in the scan chain trace
# ==============================================================================

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "scan_chains.py")

NETLIST = """module chain_demo (clk, scan_en, scan_in, scan_out, d);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input d;
  wire q0;
  wire q1;
  wire q2;
  wire zero;
  SDFHx1_ASAP7_75t_R f0 (.CLK(clk), .D(d), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
  %(middle)s
  SDFHx1_ASAP7_75t_R f1 (.CLK(clk), .D(q0), .SE(scan_en), .SI(%(f1_si)s), .QN(q1));
  TIELOx1_ASAP7_75t_L spare_unit_00_tielo (.L(zero));
  DFFHQNx1_ASAP7_75t_L spare_unit_00_dff_0 (.CLK(clk), .D(zero));
  assign scan_out[0] = q1;
endmodule
"""

# A spare that scan insertion swapped and stitched between the two cells
STITCHED = ("SDFHx1_ASAP7_75t_L spare_unit_00_dff_1 "
            "(.CLK(clk), .D(zero), .SE(scan_en), .SI(q0), .QN(q2));")


class ScanChainSparesTest(unittest.TestCase):

    def trace(self, text):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "chain_demo.v")
            with open(path, "w") as handle:
                handle.write(text)
            result = subprocess.run([sys.executable, SCRIPT, path, "--top", "chain_demo", "--chains", "1"],
                                    capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def test_spare_off_the_chain(self):
        code, output = self.trace(NETLIST % {"middle": "", "f1_si": "q0"})
        self.assertEqual(code, 0, output)
        self.assertIn("chain  0       2 cells", output)
        self.assertIn("2 cells on chains, 2 flip-flops in the netlist besides spares, 0 of them on no chain, "
                      "1 spare flip-flops, none on a chain", output)

    def test_spare_on_the_chain(self):
        code, output = self.trace(NETLIST % {"middle": STITCHED, "f1_si": "q2"})
        self.assertEqual(code, 1, output)
        self.assertIn("2 spare flip-flops, 1 on a chain", output)
        self.assertIn("spare flip-flop on a chain: chain 0 through chain_demo/spare_unit_00_dff_1", output)
        self.assertIn("scan_chains: FAIL: 1 spare flip-flops on the chains", output)


if __name__ == "__main__":
    unittest.main()

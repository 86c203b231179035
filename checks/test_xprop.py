#!/usr/bin/env python3
# ============================================================================
# test_xprop.py    Reset simulation on good and broken RTL
# ============================================================================

import os
import re
import shutil
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CHECK = os.path.join(HERE, "xprop.py")
RTL = os.path.join(ROOT, "rtl")

# The bridge's pready register in its reset branch
PREADY_RESET = re.compile(r"(if \(!bridge_rst_n\) begin[^\n]*\n(?:(?!\bend\b)[^\n]*\n)*?)\s*pready_q\s*<=\s*1'b0;\n")


def run_check(folder, rtl):
    return subprocess.run([sys.executable, CHECK, "--rtl", rtl, "--out", os.path.join(folder, "out"),
                           "--timeout", "600"],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


class XpropTest(unittest.TestCase):

    def test_rtl_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run_check(folder, RTL)
            self.assertEqual(result.returncode, 0, result.stdout)
            self.assertRegex(result.stdout, r"checked [1-9]\d* clk and [1-9]\d* pclk edges, 0 with")

    def test_missing_reset_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            rtl = os.path.join(folder, "rtl")
            shutil.copytree(RTL, rtl)
            bridge = os.path.join(rtl, "apb_bridge.sv")
            with open(bridge) as handle:
                text = handle.read()
            broken, count = PREADY_RESET.subn(r"\1", text)
            self.assertEqual(count, 1, "no reset of pready_q found in apb_bridge.sv")
            with open(bridge, "w") as handle:
                handle.write(broken)

            result = run_check(folder, rtl)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertIn("apb_pready x", result.stdout)


if __name__ == "__main__":
    unittest.main()

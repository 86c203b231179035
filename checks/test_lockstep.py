#!/usr/bin/env python3
# ============================================================================
# test_lockstep.py    Lockstep comparison on good and broken revisions
# ============================================================================

import os
import shutil
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CHECK = os.path.join(HERE, "lockstep.py")
RTL = os.path.join(ROOT, "rtl")
LP = os.path.join(RTL, "lp")
SHORT_RUN = "+test=cases +cases=gates_one +seed=6"


def run_check(folder, *options):
    command = [sys.executable, CHECK, "--out", os.path.join(folder, "out"), "--timeout", "300"]
    command += list(options)
    return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def broken_copy(folder, name, old, new):
    """Low-power folder with one edit in one file; the edit must match once."""
    lp = os.path.join(folder, "lp")
    shutil.copytree(LP, lp)
    path = os.path.join(lp, name)
    with open(path) as handle:
        text = handle.read()
    if text.count(old) != 1:
        raise AssertionError("the text to break is not found once in %s" % name)
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))
    return lp


class LockstepTest(unittest.TestCase):

    def test_revision_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run_check(folder, "--plusargs", SHORT_RUN)
            self.assertEqual(result.returncode, 0, result.stdout)
            self.assertRegex(result.stdout, r"[1-9]\d* clk +[1-9]\d* pclk")
            self.assertIn("PASS lockstep", result.stdout)

    def test_flipped_product_bit_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            lp = broken_copy(folder, "lag_multiplier.sv",
                             "product_re <= 21'(ii) + 21'(qq);",
                             "product_re <= (21'(ii) + 21'(qq)) ^ 21'h400;")
            result = run_check(folder, "--lp", lp, "--plusargs", SHORT_RUN)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertRegex(result.stdout, r"FAIL mismatch: res_(valid|data) at .*base .*low-power")
            self.assertIn("FAIL lockstep", result.stdout)

    # The products' valid one stage later, as in the base, without the
    # operand registers that made it right there
    def test_late_accumulator_valid_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            lp = broken_copy(folder, "sample_frontend.sv",
                             "            product_even_valid <= sample_valid;\n",
                             "            product_late       <= sample_valid;\n"
                             "            product_even_valid <= product_late;\n")
            path = os.path.join(lp, "sample_frontend.sv")
            with open(path) as handle:
                text = handle.read()
            with open(path, "w") as handle:
                handle.write(text.replace("    // Operand and product stage tags.",
                                          "    logic product_late;\n\n    // Operand and product stage tags.", 1))
            result = run_check(folder, "--lp", lp, "--plusargs", SHORT_RUN)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertRegex(result.stdout, r"FAIL mismatch: res_(valid|data) at ")

    def test_missing_source_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            rtl = os.path.join(folder, "rtl")
            shutil.copytree(RTL, rtl, ignore=shutil.ignore_patterns("lp"))
            os.remove(os.path.join(rtl, "fit_regfile.sv"))
            result = run_check(folder, "--rtl", rtl, "--plusargs", SHORT_RUN)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertIn("missing base source", result.stdout)

    def test_missing_wrapper_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run_check(folder, "--wrapper", os.path.join(folder, "talca_ve_pair.sv"),
                               "--plusargs", SHORT_RUN)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertIn("missing file", result.stdout)

    def test_unreadable_design_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            design = os.path.join(folder, "design.json")
            with open(os.path.join(ROOT, "design.json")) as handle:
                text = handle.read()
            with open(design, "w") as handle:
                handle.write(text[:len(text) // 2])
            result = run_check(folder, "--design", design, "--plusargs", SHORT_RUN)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertIn("cannot parse", result.stdout)

    def test_stray_revision_file_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            lp = os.path.join(folder, "lp")
            shutil.copytree(LP, lp)
            shutil.copy(os.path.join(lp, "lane.sv"), os.path.join(lp, "lanes.sv"))
            result = run_check(folder, "--lp", lp, "--plusargs", SHORT_RUN)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertIn("no base file of the same name", result.stdout)

    def test_source_that_does_not_build_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            lp = broken_copy(folder, "lane.sv", "endmodule", "endmodule\nmodule")
            result = run_check(folder, "--lp", lp, "--plusargs", SHORT_RUN)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertIn("FAIL lockstep", result.stdout)

    def test_timeout_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run_check(folder, "--plusargs", "+test=workload +seed=1", "--timeout", "1")
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertIn("timed out", result.stdout)


if __name__ == "__main__":
    unittest.main()

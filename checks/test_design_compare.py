#!/usr/bin/env python3
# ============================================================================
# test_design_compare.py    Revision design description against the base's
# ============================================================================

import json
import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "design_compare.py")

BASE = {
    "top": "top",
    "files": ["rtl/a.sv", "rtl/b.sv", "rtl/top.sv"],
    "clocks": [{"port": "clk", "period_ns": 8.47, "target_ns": 8.47}],
    "bench": {"top": "tb", "files": ["tb/tb.sv"], "plusargs": ["+test=workload +seed=1", "+test=cases +seed=2"]},
    "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/func.sdc"]},
}


def revision(**changes):
    design = json.loads(json.dumps(BASE))
    design["files"] = ["rtl/a.sv", "rtl/lp/b.sv", "rtl/top.sv"]
    design["flow"]["config"] = "flow/settings_lp.tcl"
    design.update(changes)
    return design


class DesignCompareTest(unittest.TestCase):

    def run_check(self, other, base=BASE, options=()):
        with tempfile.TemporaryDirectory() as folder:
            paths = []
            for name, design in (("base.json", base), ("other.json", other)):
                path = os.path.join(folder, name)
                with open(path, "w") as handle:
                    handle.write(design if isinstance(design, str) else json.dumps(design))
                paths.append(path)
            result = subprocess.run([sys.executable, CHECK, "--base", paths[0], "--other", paths[1],
                                     "--folder", "rtl/lp", *options], capture_output=True, text=True)
        return result.returncode, result.stdout

    def test_revision_passes(self):
        code, output = self.run_check(revision())
        self.assertEqual(code, 0, output)
        self.assertIn("replaced: rtl/lp/b.sv", output)

    def test_changed_plusargs_fail(self):
        design = revision()
        design["bench"]["plusargs"] = ["+test=workload +seed=1"]
        code, output = self.run_check(design)
        self.assertEqual(code, 1)
        self.assertIn("bench differs", output)

    def test_changed_clock_fails(self):
        code, output = self.run_check(revision(clocks=[{"port": "clk", "period_ns": 9.0, "target_ns": 9.0}]))
        self.assertEqual(code, 1)
        self.assertIn("clocks differs", output)

    def test_foreign_file_fails(self):
        code, output = self.run_check(revision(files=["rtl/a.sv", "other/b.sv", "rtl/top.sv"]))
        self.assertEqual(code, 1)
        self.assertIn("other/b.sv stands for rtl/b.sv", output)

    def test_added_file_fails(self):
        code, output = self.run_check(revision(files=["rtl/a.sv", "rtl/lp/b.sv", "rtl/top.sv", "rtl/c.sv"]))
        self.assertEqual(code, 1)

    def test_no_replacement_fails(self):
        design = revision()
        design["files"] = list(BASE["files"])
        code, output = self.run_check(design)
        self.assertEqual(code, 1)
        self.assertIn("no file is replaced", output)

    def test_other_constraints_fail(self):
        design = revision()
        design["flow"]["sdc"] = ["constraints/other.sdc"]
        code, output = self.run_check(design)
        self.assertEqual(code, 1)

    def test_unreadable_file_fails(self):
        code, output = self.run_check("{ not json")
        self.assertEqual(code, 1)
        self.assertIn("cannot read", output)

    def derivative(self):
        design = revision()
        design["files"] = ["rtl/a.sv", "rtl/lp/b.sv", "rtl/lp/top.sv"]
        design["files"][0] = "rtl/lp/a_deep.sv"
        design["macros"] = ["DEEP"]
        design["bench"]["files"] = ["tb/tb_deep.sv"]
        design["bench"]["plusargs"] = ["+test=workload +seed=1", "+test=cases +cases=deep +seed=2"]
        return design

    def test_derivative_with_stated_changes_passes(self):
        base = dict(BASE, macros=["SHALLOW"])
        options = ("--renamed", "rtl/a.sv=rtl/lp/a_deep.sv", "--macro", "SHALLOW=DEEP", "--own-bench")
        code, output = self.run_check(self.derivative(), base, options)
        self.assertEqual(code, 0, output)
        self.assertIn("keeps the base's workload run", output)

    def test_derivative_without_stated_changes_fails(self):
        code, output = self.run_check(self.derivative(), dict(BASE, macros=["SHALLOW"]))
        self.assertEqual(code, 1)
        self.assertIn("rtl/lp/a_deep.sv stands for rtl/a.sv", output)
        self.assertIn("macros differs", output)
        self.assertIn("bench differs", output)

    def test_derivative_with_other_workload_fails(self):
        design = self.derivative()
        design["bench"]["plusargs"][0] = "+test=workload +seed=5"
        options = ("--renamed", "rtl/a.sv=rtl/lp/a_deep.sv", "--macro", "SHALLOW=DEEP", "--own-bench")
        code, output = self.run_check(design, dict(BASE, macros=["SHALLOW"]), options)
        self.assertEqual(code, 1)
        self.assertIn("the workload run differs", output)


if __name__ == "__main__":
    unittest.main()

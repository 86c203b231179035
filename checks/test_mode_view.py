#!/usr/bin/env python3
# ============================================================================
# test_mode_view.py    Mode view check on small views and figures
# ============================================================================

import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "mode_view.py")

VIEW = """create_clock -name clk -period 8.4700 [get_ports {clk}]
set_propagated_clock [get_clocks {clk}]
set_input_delay 3.4000 -clock [get_clocks {clk}] -reference_pin [get_pins {u_a/CLK}] -max [get_ports {smp_valid}]
set_timing_derate -early 0.9500
"""


def figures(slack="1.2000", period="8.47", missing=None, extra=""):
    lines = []
    for side in ("max", "min"):
        for start in ("inputs", "clk", "pclk"):
            for end in ("outputs", "clk", "pclk"):
                key = f"{side} {start} {end}"
                if key != missing:
                    value = slack if (side, start, end) == ("max", "clk", "clk") else "0.5000"
                    lines.append(f"{key} {value}")
        lines.append(f"{side} total 0.0000")
    lines.append("clocks clk pclk")
    lines.append(f"period clk {period}")
    lines.append("period pclk 20")
    return "\n".join(lines) + "\n" + extra


class ModeViewTest(unittest.TestCase):

    def run_check(self, view=VIEW, source=None, other=None):
        with tempfile.TemporaryDirectory() as folder:
            paths = {}
            for name, text in (("view.sdc", view), ("source", source or figures()), ("other", other or figures())):
                paths[name] = os.path.join(folder, name)
                with open(paths[name], "w") as handle:
                    handle.write(text)
            result = subprocess.run([sys.executable, CHECK, "--view", paths["view.sdc"],
                                     "--source-figures", paths["source"], "--view-figures", paths["other"]],
                                    capture_output=True, text=True)
        return result.returncode, result.stdout

    def test_equal_figures_pass(self):
        code, output = self.run_check()
        self.assertEqual(code, 0, output)
        self.assertIn("PASS", output)

    def test_rounding_within_tolerance_passes(self):
        code, output = self.run_check(other=figures(slack="1.2004"))
        self.assertEqual(code, 0, output)

    def test_changed_slack_fails(self):
        code, output = self.run_check(other=figures(slack="1.1000"))
        self.assertEqual(code, 1)
        self.assertIn("max clk clk", output)

    def test_changed_period_fails(self):
        code, output = self.run_check(other=figures(period="1.0"))
        self.assertEqual(code, 1)
        self.assertIn("period clk", output)

    def test_missing_figure_fails(self):
        code, output = self.run_check(other=figures(missing="min inputs clk"))
        self.assertEqual(code, 1)
        self.assertIn("min inputs clk: missing from the view", output)

    def test_short_source_fails(self):
        code, output = self.run_check(source=figures(missing="max pclk outputs"),
                                      other=figures(missing="max pclk outputs"))
        self.assertEqual(code, 1)
        self.assertIn("not 18", output)

    def test_unknown_line_fails(self):
        code, output = self.run_check(other=figures(extra="worst -1.0\n"))
        self.assertEqual(code, 1)
        self.assertIn("unknown line", output)

    def test_source_line_fails(self):
        code, output = self.run_check(view=VIEW + "source constraints/common.sdc\n")
        self.assertEqual(code, 1)
        self.assertIn("sources another file", output)

    def test_environment_fails(self):
        code, output = self.run_check(view="if {[info exists ::env(CORE_PERIOD)]} {\n}\n" + VIEW)
        self.assertEqual(code, 1)
        self.assertIn("reads the environment", output)

    def test_helper_call_fails(self):
        code, output = self.run_check(view=VIEW + "set_output_delay {*}[at_mean_arrival clk] 1 [get_ports x]\n")
        self.assertEqual(code, 1)
        self.assertIn("sign-off installation", output)

    def test_empty_view_fails(self):
        code, output = self.run_check(view="# nothing\n")
        self.assertEqual(code, 1)
        self.assertIn("no constraints", output)

    def test_missing_file_fails(self):
        result = subprocess.run([sys.executable, CHECK, "--view", "/nonexistent.sdc",
                                 "--source-figures", "/nonexistent", "--view-figures", "/nonexistent"],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL", result.stdout)


if __name__ == "__main__":
    unittest.main()

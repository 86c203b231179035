#!/usr/bin/env python3
# ============================================================================
# test_view_corners.py    The timing view comparison on small good and bad views
# ============================================================================

import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "view_corners.py")

POINTS = {"slow": (1.08, 125.0), "typical": (1.20, 25.0), "fast": (1.32, -40.0)}
SCALE = {"slow": 2.0, "typical": 1.3, "fast": 1.0}


def view(corner, point=None, scale=None, extra_arc=True, rows=None):
    voltage, temperature = point or POINTS[corner]
    k = SCALE[corner] if scale is None else scale
    clk_to_q = rows or [[0.5 * k, 0.6 * k], [0.55 * k, 0.7 * k]]
    table = ",\\\n".join('"' + ",".join(f"{v:.4f}" for v in row) + '"' for row in clk_to_q)
    tree = f'values("{0.3 * k:.4f},{0.35 * k:.4f}");'
    arc = f"""
      timing() {{
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(template_5) {{
 values("0.01,0.02");
        }}
      }}""" if extra_arc else ""
    return f"""/* a small view */
library (blk_{corner}) {{
  comment : "";
  time_unit : "1ns";
  nom_temperature : {temperature};
  nom_voltage : {voltage};
  lu_table_template(template_1) {{
    variable_1 : input_net_transition;
    index_1("0,0.1");
  }}
  cell ("blk") {{
    pin("clk") {{
      direction : input;
      clock : true;
      timing() {{
        timing_type : min_clock_tree_path;
        cell_rise(template_11) {{
 {tree}
        }}
      }}
    }}
    bus("d") {{
      bus_type : d;
      direction : input;
    pin("d[0]") {{
      direction : input;{arc}
    }}
    }}
    pin("q") {{
      direction : output;
      timing() {{
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {{
 values({table});
        }}
        cell_fall(template_1) {{
 values({table});
        }}
      }}
    }}
  }}
}}
"""


class ViewCornersTest(unittest.TestCase):
    def run_check(self, texts):
        with tempfile.TemporaryDirectory() as tmp:
            args = [sys.executable, CHECK]
            for corner in ("slow", "typical", "fast"):
                path = os.path.join(tmp, f"{corner}.lib")
                if texts.get(corner) is not None:
                    with open(path, "w") as f:
                        f.write(texts[corner])
                args += [f"--{corner}", path]
            run = subprocess.run(args, capture_output=True, text=True)
        return run.returncode, run.stdout + run.stderr

    def good(self):
        return {c: view(c) for c in ("slow", "typical", "fast")}

    def test_good_views_pass(self):
        rc, out = self.run_check(self.good())
        self.assertEqual(rc, 0, out)
        self.assertIn("delay tables compared: 3", out)

    def test_fast_view_with_slow_delays_fails(self):
        texts = self.good()
        texts["fast"] = view("fast", scale=SCALE["slow"])
        rc, out = self.run_check(texts)
        self.assertEqual(rc, 1, out)
        self.assertIn("rising_edge", out)

    def test_one_slower_entry_fails(self):
        texts = self.good()
        texts["fast"] = view("fast", rows=[[0.5, 0.6], [0.55, 1.5]])
        rc, out = self.run_check(texts)
        self.assertEqual(rc, 1, out)
        self.assertIn("largest", out)

    def test_wrong_operating_point_fails(self):
        texts = self.good()
        texts["fast"] = view("fast", point=POINTS["slow"])
        rc, out = self.run_check(texts)
        self.assertEqual(rc, 1, out)
        self.assertIn("fast view is at 1.08 V", out)

    def test_missing_arc_fails(self):
        texts = self.good()
        texts["typical"] = view("typical", extra_arc=False)
        rc, out = self.run_check(texts)
        self.assertEqual(rc, 1, out)
        self.assertIn("typical view lacks 1", out)

    def test_unreadable_view_fails(self):
        texts = self.good()
        texts["slow"] = texts["slow"].replace("nom_voltage : 1.08;", "nom_voltage 1.08;")
        rc, out = self.run_check(texts)
        self.assertEqual(rc, 1, out)
        self.assertIn("FAIL", out)

    def test_missing_view_fails(self):
        texts = self.good()
        texts["typical"] = None
        rc, out = self.run_check(texts)
        self.assertEqual(rc, 1, out)

    def test_no_delay_arc_fails(self):
        texts = {c: view(c).replace("rising_edge", "setup_rising").replace(
            "min_clock_tree_path", "min_pulse_width") for c in ("slow", "typical", "fast")}
        rc, out = self.run_check(texts)
        self.assertEqual(rc, 1, out)
        self.assertIn("no delay arc was compared", out)


if __name__ == "__main__":
    unittest.main()

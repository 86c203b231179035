#!/usr/bin/env python3
# ============================================================================
# test_measure.py    Layout measurements on small good and broken inputs
# ============================================================================

import os
import subprocess
import sys
import tempfile
import unittest

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "measure.py")
PYTHON = os.environ.get("PYTHON_EXE") or sys.executable

TOPMETAL1 = 126
TOPMETAL2 = 134

DIE_UM = (300.0, 100.0)
PINS = [
    ("smp_i[0]", 150.0, 100.0),
    ("smp_valid", 160.0, 100.0),
    ("res_valid", 100.0, 0.0),
    ("clk", 150.0, 0.0),
    ("scan_out[7]", 200.0, 0.0),
]

FLOORPLAN_LOG = "Core 280.00 x 90.00 um, cells 5000 um2, macros 8608 um2, utilization 54.0%\n"

TIMING_REPORT = """\
Clock clk
rise -> rise
    min     max
  0.000   0.000 source latency
  0.812         network latency u_a/CLK
          0.934 network latency u_b/CLK
---------------
  0.812   0.934 latency
          0.122 skew

fall -> fall
    min     max
  0.000   0.000 source latency
  0.790         network latency u_a/CLK
          0.901 network latency u_b/CLK
---------------
  0.790   0.901 latency
          0.111 skew


Clock pclk
rise -> rise
    min     max
  0.000   0.000 source latency
  0.402         network latency u_c/CLK
          0.455 network latency u_d/CLK
---------------
  0.402   0.455 latency
          0.053 skew


Clock clk
  0.934 source latency u_b/CLK ^
 -0.812 target latency u_a/CLK ^
  0.250 clock uncertainty
  0.000 CRPR
--------------
  0.372 setup skew

Clock pclk
  0.455 source latency u_d/CLK ^
 -0.402 target latency u_c/CLK ^
  0.600 clock uncertainty
  0.000 CRPR
--------------
  0.653 setup skew
"""

DAMPING_REPORT = """\
Startpoint: u_fit_engine.u_damping.trial_cost_q[0]$_DFF_P_
            (rising edge-triggered flip-flop clocked by clk)
Endpoint: u_fit_engine.u_operand.operand_a_q[20]$_DFF_P_
          (rising edge-triggered flip-flop clocked by clk)
Path Group: clk
Path Type: max
Corner: slow

   Delay     Time   Description
-----------------------------------------------------------
            6.796   data arrival time
            7.871   data required time
-----------------------------------------------------------
            7.871   data required time
           -6.796   data arrival time
-----------------------------------------------------------
            %s   slack (%s)
"""


def write_def(path, pins):
    lines = ["VERSION 5.8 ;", "DESIGN talca_ve ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( %d %d ) ;" % (DIE_UM[0] * 1000, DIE_UM[1] * 1000),
             "COMPONENTS 0 ;", "END COMPONENTS", "PINS %d ;" % (len(pins) + 1),
             "    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER",
             "      + PORT + LAYER TopMetal1 ( -3000 -45000 ) ( 3000 45000 ) + FIXED ( 40000 50000 ) N ;"]
    for name, x, y in pins:
        lines.append("    - %s + NET %s + DIRECTION INPUT + USE SIGNAL" % (name, name))
        if x in (0.0, DIE_UM[0]):
            lines.append("      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 )"
                         " + PLACED ( %d %d ) N ;" % (x * 1000 + (360 if x == 0 else -360), y * 1000))
        else:
            lines.append("      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 )"
                         " + PLACED ( %d %d ) N ;" % (x * 1000, y * 1000 + (360 if y == 0 else -360)))
    lines += ["END PINS", "END DESIGN"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_gds(path, topmetal2=False, close_straps=False):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("talca_ve")
    metal = layout.layer(TOPMETAL1, 0)
    # Straps 6 um wide, a VDD and VSS pair every 75 um
    for left in (10.0, 85.0, 160.0, 235.0):
        for offset in (0.0, 37.5):
            top.shapes(metal).insert(db.DBox(left + offset, 5.0, left + offset + 6.0, 95.0))
    if close_straps:
        top.shapes(metal).insert(db.DBox(19.0, 5.0, 25.0, 95.0))
    if topmetal2:
        top.shapes(layout.layer(TOPMETAL2, 0)).insert(db.DBox(100.0, 40.0, 110.0, 60.0))
    layout.write(path)


class MeasureTest(unittest.TestCase):

    def run_check(self, pins=PINS, topmetal2=False, close_straps=False, slack="1.075", met="MET", extra=()):
        with tempfile.TemporaryDirectory() as folder:
            paths = {name: os.path.join(folder, name) for name in
                     ("final.def", "final.gds", "floorplan.log", "timing.rpt", "damping.rpt")}
            write_def(paths["final.def"], pins)
            write_gds(paths["final.gds"], topmetal2, close_straps)
            with open(paths["floorplan.log"], "w") as handle:
                handle.write(FLOORPLAN_LOG)
            with open(paths["timing.rpt"], "w") as handle:
                handle.write(TIMING_REPORT)
            with open(paths["damping.rpt"], "w") as handle:
                handle.write(DAMPING_REPORT % (slack, met))
            return subprocess.run([PYTHON, CHECK, paths["final.def"], paths["final.gds"],
                                   "--floorplan-log", paths["floorplan.log"],
                                   "--timing-report", paths["timing.rpt"],
                                   "--damping-report", paths["damping.rpt"],
                                   "--max-skew-ns", "0.5", "--max-insertion-ns", "2.0", *extra],
                                  stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)

    def test_good_inputs_pass(self):
        result = self.run_check()
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("VERDICT PASS", result.stdout)
        self.assertRegex(result.stdout, r"PASS\s+clock_skew_clk_ns\s+0\.122")
        self.assertRegex(result.stdout, r"PASS\s+insertion_delay_pclk_ns\s+0\.455")

    def test_pin_on_short_edge_fails(self):
        result = self.run_check(pins=PINS + [("apb_psel", 0.0, 50.0)])
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertRegex(result.stdout, r"FAIL\s+pins_off_their_side\s+1\s+apb_psel on west")

    def test_sample_pin_on_south_edge_fails(self):
        result = self.run_check(pins=PINS + [("smp_sos", 250.0, 0.0)])
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("smp_sos on south", result.stdout)

    def test_topmetal2_shape_fails(self):
        result = self.run_check(topmetal2=True)
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertRegex(result.stdout, r"FAIL\s+topmetal2_shapes\s+1\b")

    def test_close_wide_straps_fail(self):
        result = self.run_check(close_straps=True)
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertRegex(result.stdout, r"FAIL\s+topmetal1_wide_space_violations\s+[1-9]")

    def test_short_damping_slack_fails(self):
        result = self.run_check(slack="0.512")
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertRegex(result.stdout, r"FAIL\s+damping_loop_slack_slow_ns\s+0\.512")

    def test_eco_damping_bound(self):
        result = self.run_check(slack="0.512", extra=("--damping-least-ns", "0.0"))
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertRegex(result.stdout, r"PASS\s+damping_loop_slack_slow_ns\s+0\.512")
        result = self.run_check(slack="-0.012", met="VIOLATED", extra=("--damping-least-ns", "0.0"))
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertRegex(result.stdout, r"FAIL\s+damping_loop_slack_slow_ns\s+-0\.012")

    def test_fixed_die_height(self):
        result = self.run_check(extra=("--die-height-um", "100.0"))
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertRegex(result.stdout, r"PASS\s+outline_height_um\s+100\.000")
        result = self.run_check(extra=("--die-height-um", "120.0"))
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertRegex(result.stdout, r"FAIL\s+outline_height_um\s+100\.000")

    def test_start_utilization_of_a_denser_outline(self):
        result = self.run_check()
        self.assertRegex(result.stdout, r"PASS\s+utilization_first_floorplan_pct")
        result = self.run_check(extra=("--start-utilization-pct", "63.4"))
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertRegex(result.stdout, r"FAIL\s+utilization_first_floorplan_pct\s+\S+\s+%\s+63\.4 \+- 0\.5")

    def test_truncated_timing_report_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            report = os.path.join(folder, "timing.rpt")
            with open(report, "w") as handle:
                handle.write(TIMING_REPORT.split("Clock pclk\n  0.455")[0])
            result = subprocess.run([PYTHON, CHECK, os.path.join(folder, "none.def"),
                                     os.path.join(folder, "none.gds"),
                                     "--timing-report", report, "--damping-report", report],
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertRegex(result.stdout, r"FAIL\s+clock_skew_pclk_ns\s+-\s+no skew section")


if __name__ == "__main__":
    unittest.main()

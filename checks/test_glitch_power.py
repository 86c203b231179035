#!/usr/bin/env python3
# ============================================================================
# test_glitch_power.py    Glitch power and power run scripts on small inputs
# ============================================================================

import json
import os
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.dont_write_bytecode = True

import glitch_power  # noqa: E402
import power_breakdown  # noqa: E402
import power_sim  # noqa: E402

FLOP = "sg13g2_sdfrbpq_1"
PRODUCT = "g_multiplier[0].u_multiplier.product_re[0]$_DFF_P_"
HISTORY = "u_frontend.history_i[0]$_DFF_P_"
NEXT_0 = "u_frontend.history_i[1]$_DFF_P_"
NEXT_1 = "u_frontend.history_q[1]$_DFF_P_"
CHAIN = "u_frontend.sample_valid$_DFF_P_"

# The delay line's buffer _1_ feeds two front-end flops and the product's
# gate _2_, so the breakdown gives it to the front end and only the cone
# takes it in. _3_ lies on the scan path into the product flop.
NETLIST = f"""module talca_ve (clk, scan_en, a);
 input clk;
 input scan_en;
 input a;
 wire q, b, p, s, v;
 {FLOP} \\{HISTORY} (.CLK(clk), .D(a), .SCD(a), .SCE(scan_en), .RESET_B(a), .Q(q));
 sg13g2_buf_1 _1_ (.A(q), .X(b));
 {FLOP} \\{NEXT_0} (.CLK(clk), .D(b), .SCD(a), .SCE(scan_en), .RESET_B(a), .Q());
 {FLOP} \\{NEXT_1} (.CLK(clk), .D(b), .SCD(a), .SCE(scan_en), .RESET_B(a), .Q());
 sg13g2_and2_1 _2_ (.A(b), .B(q), .X(p));
 {FLOP} \\{CHAIN} (.CLK(clk), .D(a), .SCD(a), .SCE(scan_en), .RESET_B(a), .Q(v));
 sg13g2_buf_1 _3_ (.A(v), .X(s));
 {FLOP} \\{PRODUCT} (.CLK(clk), .D(p), .SCD(s), .SCE(scan_en), .RESET_B(a), .Q());
endmodule
"""

SAIF = """(SAIFILE
(SAIFVERSION "2.0")
(TIMESCALE 1 ps)
(DURATION 1000000)
(INSTANCE talca_ve_tb
(INSTANCE dut
(INSTANCE u_layout
(NET
(g_multiplier\\[0\\]\\.u_multiplier\\.p (T0 500000) (T1 250000) (TX 250000) (TC 40))
(clk (T0 500000) (T1 500000) (TX 0) (TC 200))
)
)
)
)
)
"""


class Cone(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cells = power_breakdown.read_liberty([glitch_power.LIBERTY], power_breakdown.DEFAULT_SLEW_NS)
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "final.v")
            with open(path, "w") as handle:
                handle.write(NETLIST)
            cls.design = power_breakdown.Design(power_breakdown.parse_netlist(path), cells, path)
        cls.clocks = power_breakdown.walk_clocks(cls.design, ["clk"])
        cls.design.clock_macro_pins = cls.clocks.macro_pins
        cls.units = glitch_power.units_by_cell(cls.design, cls.clocks)

    def multipliers(self):
        return {name for name, unit in self.units.items() if unit[1].startswith("multiplier")}

    def test_units_follow_the_breakdown(self):
        self.assertEqual(self.units["_1_"], ("front end", ""))
        self.assertEqual(self.multipliers(), {PRODUCT, "_2_", "_3_"})

    def test_cone_takes_the_fanout_buffer_and_not_the_scan_path(self):
        cone = glitch_power.multiplier_cone(self.design, self.clocks, self.multipliers())
        self.assertEqual(cone, {"_1_"})

    def test_datapath_without_arrays_fails(self):
        units = glitch_power.units_by_cell(self.design, self.clocks)
        multipliers = {name for name, unit in units.items() if unit[1].startswith("multiplier")}
        self.assertIn(PRODUCT, glitch_power.lanes_datapath(self.design, self.clocks, units, multipliers, False))
        with self.assertRaises(glitch_power.CheckError):
            glitch_power.lanes_datapath(self.design, self.clocks, units, multipliers, True)

    def test_every_net_needs_activity(self):
        with tempfile.TemporaryDirectory() as folder:
            missing = glitch_power.write_activity(self.design, 1e-6, {"q": (10, 0.5)},
                                                  os.path.join(folder, "activity.tcl"))
            self.assertIn("b", missing)
            self.assertNotIn("q", missing)
            with open(os.path.join(folder, "activity.tcl")) as handle:
                text = handle.read()
            self.assertIn('set "::so::activity(u_frontend.history_i\\[0\\]\\$_DFF_P_.Q)" {1e+07 0.5}', text)


class Saif(unittest.TestCase):
    def test_escapes_duty_and_duration(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "activity.saif")
            with open(path, "w") as handle:
                handle.write(SAIF)
            seconds, nets = glitch_power.read_saif(path)
        self.assertAlmostEqual(seconds, 1e-6)
        self.assertEqual(nets["g_multiplier[0].u_multiplier.p"], (40, 1 / 3))
        self.assertEqual(nets["clk"], (200, 0.5))

    def test_empty_file_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "activity.saif")
            open(path, "w").close()
            with self.assertRaises(glitch_power.CheckError):
                glitch_power.read_saif(path)


class RunLog(unittest.TestCase):
    SDF = ("[sdf] final_typ.sdf (Typ, scope talca_ve_tb.dut.u_layout): cells 39481/39481 matched "
           "(0 not found, 0 CELLTYPE mismatch); IOPATH 158767 (158767 applied); empty selected delval components 0; "
           "negative delays clamped 0; skipped constructs 0; parse errors 0; "
           "coverage: 39472 of 39480 annotatable instances fully annotated (8 partial, 0 not, 8 path rows at default)")

    def test_sdf_line(self):
        match = power_sim.SDF_LINE.search(self.SDF)
        self.assertEqual(tuple(map(int, match.groups())), (39481, 39481, 0, 0, 0, 0, 39472, 39480, 8, 0))

    def test_empty_values_beyond_the_file_fail(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "final.sdf")
            with open(path, "w") as handle:
                handle.write("(IOPATH RESET_B Q () (0.0000::0.0000))\n" * 3)
            figures = power_sim.check_sdf(self.SDF.replace("components 0;", "components 3;"), path, "max", 8, "log")
            self.assertEqual(figures["empty_in_file"], 3)
            with self.assertRaises(power_sim.RunError):
                power_sim.check_sdf(self.SDF.replace("components 0;", "components 4;"), path, "max", 8, "log")
            with self.assertRaises(power_sim.RunError):
                power_sim.check_sdf(self.SDF.replace("(8 partial", "(9 partial"), path, "max", 8, "log")

    def test_reset_errors_only(self):
        self.assertTrue(power_sim.RESET_ERROR.search("res_valid is not low at once after rst_n is asserted"))
        self.assertTrue(power_sim.RESET_ERROR.search(
            "apb_pready or apb_pslverr is not low at once after presetn is asserted"))
        self.assertFalse(power_sim.RESET_ERROR.search("workload: result 3 differs from the expected word"))

    def test_latency_midpoints(self):
        text = ("Clock clk\nrise -> rise\n    min     max\n  0.000   0.000 source latency\n"
                "---------------\n  0.456   1.162 latency\n          0.707 skew\n\n"
                "Clock pclk\nrise -> rise\n    min     max\n---------------\n  0.493   0.519 latency\n")
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "latency.rpt")
            with open(path, "w") as handle:
                handle.write(text)
            found = power_sim.latency_midpoints(path)
        self.assertAlmostEqual(found["clk"], 0.809)
        self.assertAlmostEqual(found["pclk"], 0.506)


class Summary(unittest.TestCase):
    def test_saving_below_goal(self):
        def figures(total, glitch, held):
            return {"signoff_units_mw": {"Total": total}, "glitch_mw": glitch, "glitch_block_mw": glitch,
                    "held_bus_block_mw": held}

        with tempfile.TemporaryDirectory() as folder:
            for label, values in (("base", figures(20.0, 0.5, -0.5)), ("lp", figures(17.0, 1.0, -0.2))):
                os.makedirs(os.path.join(folder, label))
                with open(os.path.join(folder, label, "figures.json"), "w") as handle:
                    json.dump(values, handle)
            out = os.path.join(folder, "summary.rpt")
            code = glitch_power.main(["summary", "--base", os.path.join(folder, "base"),
                                      "--lp", os.path.join(folder, "lp"), "--out", out])
            self.assertEqual(code, 0)
            with open(out) as handle:
                text = handle.read()
        self.assertIn("Saving with both counted: 11.0% (below the 15% goal)", text)


class Goal(unittest.TestCase):
    @staticmethod
    def held_figures(delayed, delayed_min):
        units = {"front end": 1.0, "Total": delayed, **{f"multiplier {index}": 1.0 for index in range(4)},
                 **{f"gate accumulator {index}": 0.3 for index in range(8)}}
        runs = {label: {"block_mw": block, "cone_toggles": 1000, "units_mw": units}
                for label, block in (("zero_delay", 15.0), ("held_bus", 14.8), ("delayed_held", delayed),
                                     ("delayed_held_min", delayed_min))}
        for entry in runs.values():
            entry.update({"datapath_mw": 8.0, "datapath_toggles": 5000})
        return {"held": True, "runs": runs, "signoff_units_mw": {"Total": 15.0},
                "glitch_mw": 4.0, "glitch_min_delays_mw": 4.1, "glitch_datapath_mw": 5.0,
                "glitch_datapath_min_delays_mw": 5.1, "lanes_zero_delay_mw": 8.0, "lanes_signoff_mw": 7.9,
                "cells": {"datapath": 9000}}

    def run_goal(self, layouts):
        with tempfile.TemporaryDirectory() as folder:
            for label, values in layouts.items():
                os.makedirs(os.path.join(folder, label))
                with open(os.path.join(folder, label, "figures.json"), "w") as handle:
                    json.dump(values, handle)
            out = os.path.join(folder, "goal.rpt")
            code = glitch_power.main(["goal", "--base", os.path.join(folder, "base"),
                                      "--lp", os.path.join(folder, "lp"), "--lp2", os.path.join(folder, "lp2"),
                                      "--out", out])
            text = open(out).read() if os.path.exists(out) else ""
        return code, text

    def test_goal_met(self):
        code, text = self.run_goal({"base": self.held_figures(24.0, 24.2), "lp": self.held_figures(21.6, 21.8),
                                    "lp2": self.held_figures(20.0, 20.3)})
        self.assertEqual(code, 0)
        self.assertIn("against at most 20.400 mW, a saving of 16.7% (meets the 15% goal)", text)

    def test_goal_missed_fails(self):
        code, text = self.run_goal({"base": self.held_figures(24.0, 24.2), "lp": self.held_figures(21.6, 21.8),
                                    "lp2": self.held_figures(20.6, 20.8)})
        self.assertEqual(code, 1)
        self.assertIn("a saving of 14.2% (misses the 15% goal)", text)

    def test_random_bus_figures_fail(self):
        lp2 = self.held_figures(20.0, 20.3)
        lp2["held"] = False
        code, _ = self.run_goal({"base": self.held_figures(24.0, 24.2), "lp": self.held_figures(21.6, 21.8),
                                 "lp2": lp2})
        self.assertEqual(code, 1)

    def test_missing_min_run_fails(self):
        lp2 = self.held_figures(20.0, 20.3)
        del lp2["runs"]["delayed_held_min"]
        code, _ = self.run_goal({"base": self.held_figures(24.0, 24.2), "lp": self.held_figures(21.6, 21.8),
                                 "lp2": lp2})
        self.assertEqual(code, 1)


class Compare(unittest.TestCase):
    def run_compare(self, layouts, names):
        with tempfile.TemporaryDirectory() as folder:
            for label, values in layouts.items():
                os.makedirs(os.path.join(folder, label))
                with open(os.path.join(folder, label, "figures.json"), "w") as handle:
                    json.dump(values, handle)
            out = os.path.join(folder, "compare.rpt")
            arguments = ["compare", "--base", os.path.join(folder, "base"), "--out", out]
            for name in names:
                arguments += ["--layout", f"{name}={os.path.join(folder, name)}"]
            code = glitch_power.main(arguments)
            text = open(out).read() if os.path.exists(out) else ""
        return code, text

    def test_two_layouts_beside_the_base(self):
        code, text = self.run_compare({"base": Goal.held_figures(24.0, 24.2), "lp2": Goal.held_figures(20.6, 20.8),
                                       "lp2_eco": Goal.held_figures(21.0, 21.1)}, ["lp2", "lp2_eco"])
        self.assertEqual(code, 0)
        self.assertIn("lp2_eco", text.splitlines()[2])
        self.assertRegex(text, r"lp2 +14\.2 +14\.0")
        self.assertRegex(text, r"lp2_eco +12\.5 +12\.8")

    def test_no_layout_fails(self):
        code, _ = self.run_compare({"base": Goal.held_figures(24.0, 24.2)}, [])
        self.assertEqual(code, 1)

    def test_missing_min_run_fails(self):
        eco = Goal.held_figures(21.0, 21.1)
        del eco["runs"]["delayed_held_min"]
        code, _ = self.run_compare({"base": Goal.held_figures(24.0, 24.2), "lp2_eco": eco}, ["lp2_eco"])
        self.assertEqual(code, 1)

    def test_name_taken_twice_fails(self):
        code, _ = self.run_compare({"base": Goal.held_figures(24.0, 24.2), "lp2": Goal.held_figures(20.6, 20.8)},
                                   ["lp2", "lp2"])
        self.assertEqual(code, 1)


if __name__ == "__main__":
    unittest.main()

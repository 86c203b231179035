#!/usr/bin/env python3
# ============================================================================
# test_eco_leaf.py    The ECO leaf check on small layouts and leaf tables
# ============================================================================

import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "eco_leaf.py")
CTRL = "u_csr.ctrl_q$_DFFE_PP0P_"
NEW = "u_csr.improve_q$_DFFE_PP1P_"


def layout(nets):
    lines = [f"NETS {len(nets)} ;"]
    for name, pins in nets:
        connections = " ".join(f"( {inst} {pin} )" for inst, pin in pins)
        lines.append(f"- {name} {connections} + USE CLOCK\n  + ROUTED Metal2 ( 0 0 ) ( 100 * ) ;")
    lines.append("END NETS")
    return "VERSION 5.8 ;\nDESIGN talca_ve ;\n" + "\n".join(lines) + "\nEND DESIGN\n"


def leaf(name, sinks):
    return (name, [(f"clkbuf_{name[7:]}", "X")] + [(sink, "CLK") for sink in sinks])


def table(rows, leaf_name="clknet_leaf_1_clk", mode="func", corner="slow"):
    lines = [f"Leaf {leaf_name}, driven by clkbuf_leaf_1_clk/X, {mode} mode, {corner} corner",
             f"{'Sink':50s} {'x (um)':>9s} {'y (um)':>9s} {'arr (ns)':>9s} {'slew (ns)':>9s}"]
    for sink, arrival in rows:
        lines.append(f"{sink:50s} {10.0:9.2f} {20.0:9.2f} {arrival:9.4f} {0.05:9.4f}")
    return "\n".join(lines) + "\n"


class EcoLeafTest(unittest.TestCase):

    def run_join(self, nets, limit=8):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "final.def")
            with open(path, "w") as channel:
                channel.write(layout(nets))
            return subprocess.run([sys.executable, CHECK, "join", "--def", path, "--register", CTRL,
                                   "--flop", NEW, "--limit", str(limit)], capture_output=True, text=True)

    def run_shift(self, before, after, bound=10.0):
        with tempfile.TemporaryDirectory() as folder:
            paths = []
            for name, text in (("before.rpt", before), ("after.rpt", after)):
                paths.append(os.path.join(folder, name))
                with open(paths[-1], "w") as channel:
                    channel.write(text)
            return subprocess.run([sys.executable, CHECK, "shift", "--before", paths[0], "--after", paths[1],
                                   "--bound-ps", str(bound)], capture_output=True, text=True)

    def test_flop_on_the_leaf_passes(self):
        result = self.run_join([leaf("clknet_leaf_1_clk", [CTRL, NEW, "a", "b"])])
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS: u_csr.improve_q$_DFFE_PP1P_ joins clknet_leaf_1_clk with 4 sink pins", result.stdout)

    def test_escaped_names_are_read(self):
        result = self.run_join([leaf("clknet_leaf_1_clk", [CTRL.replace("$", "\\$"), NEW, "a\\[1\\]"])])
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_flop_on_another_leaf_fails(self):
        result = self.run_join([leaf("clknet_leaf_1_clk", [CTRL, "a"]), leaf("clknet_leaf_2_clk", [NEW])])
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL: u_csr.improve_q$_DFFE_PP1P_ is on clknet_leaf_2_clk", result.stdout)

    def test_leaf_over_the_limit_fails(self):
        sinks = [CTRL, NEW] + [f"s{index}" for index in range(7)]
        result = self.run_join([leaf("clknet_leaf_1_clk", sinks)])
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("drives 9 sink pins, over the fanout limit of 8", result.stdout)

    def test_leaf_at_the_limit_passes(self):
        sinks = [CTRL, NEW] + [f"s{index}" for index in range(6)]
        result = self.run_join([leaf("clknet_leaf_1_clk", sinks)])
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)

    def test_flop_missing_fails(self):
        result = self.run_join([leaf("clknet_leaf_1_clk", [CTRL, "a"])])
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("is on no net", result.stdout)

    def test_layout_without_nets_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "final.def")
            with open(path, "w") as channel:
                channel.write("VERSION 5.8 ;\nDESIGN talca_ve ;\nEND DESIGN\n")
            result = subprocess.run([sys.executable, CHECK, "join", "--def", path, "--register", CTRL,
                                     "--flop", NEW], capture_output=True, text=True)
        self.assertEqual(result.returncode, 1)
        self.assertIn("no NETS section", result.stderr)

    def test_shift_within_bound_passes(self):
        before = table([("a/CLK", 1.5000), ("b/CLK", 1.5100)])
        after = table([("a/CLK", 1.5090), ("b/CLK", 1.5150), (NEW + "/CLK", 1.5080)])
        result = self.run_shift(before, after)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("the revision's sinks +5.00 to +9.00 ps, bound 10.0 ps", result.stdout)

    def test_shift_over_bound_fails(self):
        before = table([("a/CLK", 1.5000), ("b/CLK", 1.5100)])
        after = table([("a/CLK", 1.5107), ("b/CLK", 1.5150)])
        result = self.run_shift(before, after)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL: clknet_leaf_1_clk, func mode, slow corner: the revision's sinks +5.00 to +10.70 ps",
                      result.stdout)

    def test_sink_missing_in_the_eco_fails(self):
        result = self.run_shift(table([("a/CLK", 1.5), ("b/CLK", 1.5)]), table([("a/CLK", 1.5)]))
        self.assertEqual(result.returncode, 1)
        self.assertIn("missing in the ECO: b/CLK", result.stdout)

    def test_other_leaf_fails(self):
        result = self.run_shift(table([("a/CLK", 1.5)]), table([("a/CLK", 1.5)], leaf_name="clknet_leaf_2_clk"))
        self.assertEqual(result.returncode, 1)
        self.assertIn("the tables are of leaves", result.stdout)

    def test_other_corner_fails(self):
        result = self.run_shift(table([("a/CLK", 1.5)]), table([("a/CLK", 1.5)], corner="fast"))
        self.assertEqual(result.returncode, 1)

    def test_unparsed_row_fails(self):
        after = table([("a/CLK", 1.5)]) + "a/CLK  garbled\n"
        result = self.run_shift(table([("a/CLK", 1.5)]), after)
        self.assertEqual(result.returncode, 1)
        self.assertIn("cannot parse", result.stderr)

    def test_table_without_header_fails(self):
        result = self.run_shift("nothing\n", table([("a/CLK", 1.5)]))
        self.assertEqual(result.returncode, 1)
        self.assertIn("not a leaf table", result.stderr)


if __name__ == "__main__":
    unittest.main()

#!/usr/bin/env python3
# ============================================================================
# test_glitch_parts.py    Multiplier parts on a small netlist
# ============================================================================

import os
import re
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.dont_write_bytecode = True

import glitch_parts  # noqa: E402
import glitch_power  # noqa: E402
import power_breakdown  # noqa: E402

FLOP = "sg13g2_sdfrbpq_1"
CURRENT = "u_frontend.history_i[0]$_DFF_P_"
EVEN = "u_frontend.history_i[2]$_DFF_P_"
ODD = "u_frontend.history_i[3]$_DFF_P_"
VALID = "u_frontend.sample_valid$_DFF_PP0_"
PRODUCT = "g_multiplier[0].u_multiplier.product_re[0]$_DFF_P_"
SUM = "g_accumulator[0].u_accumulator.total_re[0]$_DFF_P_"

# _1_ selects the even or odd word on sample_valid. _3_ and _7_ take the
# operands, _4_ lies three logic cells from the product register, _8_ two
# and _9_ one. _10_ only buffers the reset.
NETLIST = f"""module talca_ve (clk, pclk, scan_en, rst_n, a);
 input clk;
 input pclk;
 input scan_en;
 input rst_n;
 input a;
 wire c, e, o, v, vn, y, old, p1, p2, t1, t2, s, r, rb;
 {FLOP} \\{CURRENT} (.CLK(clk), .D(a), .SCD(a), .SCE(scan_en), .RESET_B(rst_n), .Q(c));
 {FLOP} \\{EVEN} (.CLK(clk), .D(a), .SCD(a), .SCE(scan_en), .RESET_B(rst_n), .Q(e));
 {FLOP} \\{ODD} (.CLK(clk), .D(a), .SCD(a), .SCE(scan_en), .RESET_B(rst_n), .Q(o));
 {FLOP} \\{VALID} (.CLK(clk), .D(a), .SCD(a), .SCE(scan_en), .RESET_B(rst_n), .Q(v));
 sg13g2_inv_1 _0_ (.A(v), .Y(vn));
 sg13g2_a22oi_1 _1_ (.A1(v), .A2(e), .B1(vn), .B2(o), .Y(y));
 sg13g2_inv_1 _2_ (.A(y), .Y(old));
 sg13g2_and2_1 _3_ (.A(c), .B(old), .X(p1));
 sg13g2_nand2_1 _7_ (.A(old), .B(c), .Y(p2));
 sg13g2_xor2_1 _4_ (.A(p1), .B(p2), .X(t1));
 sg13g2_nor2_1 _8_ (.A(t1), .B(p1), .Y(t2));
 sg13g2_xnor2_1 _9_ (.A(t2), .B(p2), .Y(s));
 sg13g2_buf_1 _10_ (.A(rst_n), .X(rb));
 {FLOP} \\{PRODUCT} (.CLK(clk), .D(s), .SCD(a), .SCE(scan_en), .RESET_B(rb), .Q(r));
 {FLOP} \\{SUM} (.CLK(clk), .D(r), .SCD(a), .SCE(scan_en), .RESET_B(rst_n), .Q());
endmodule
"""

EXPECTED = {
    "_0_": glitch_parts.FANOUT, "_1_": glitch_parts.FANOUT, "_2_": glitch_parts.FANOUT,
    "_3_": glitch_parts.PARTIAL, "_7_": glitch_parts.PARTIAL, "_4_": glitch_parts.TREE,
    "_8_": glitch_parts.ADDER, "_9_": glitch_parts.ADDER, "_10_": glitch_parts.RESET_SCAN,
    PRODUCT: glitch_parts.PRODUCT_REGISTERS,
}

OUTPUTS = {"_0_": "Y", "_1_": "Y", "_2_": "Y", "_3_": "X", "_7_": "Y", "_4_": "X", "_8_": "Y", "_9_": "Y",
           "_10_": "X", PRODUCT: "Q", CURRENT: "Q", EVEN: "Q", ODD: "Q", VALID: "Q", SUM: "Q"}
CELLS = {"_0_": "sg13g2_inv_1", "_1_": "sg13g2_a22oi_1", "_2_": "sg13g2_inv_1", "_3_": "sg13g2_and2_1",
         "_7_": "sg13g2_nand2_1", "_4_": "sg13g2_xor2_1", "_8_": "sg13g2_nor2_1", "_9_": "sg13g2_xnor2_1",
         "_10_": "sg13g2_buf_1"}


def tcl_name(name):
    return re.sub(r"([\[\]$\\\"])", r"\\\1", name)


class Inputs:
    """Netlist, activity and instance files of a zero-delay and a delayed run."""

    def __init__(self, folder, glitch=None):
        self.folder = folder
        self.netlist = self.write("final.v", NETLIST)
        glitch = glitch or {}
        self.runs = []
        for label, factor in (("zero_delay", 1.0), ("delayed", 2.0)):
            activity = [f'set "::so::activity({tcl_name(name)}.{pin})" {{{1e6 * factor:g} 0.5}}'
                        for name, pin in OUTPUTS.items()]
            rows = ["\t".join(power_breakdown.INSTANCE_HEADER)]
            for name, pin in OUTPUTS.items():
                total = 1e-6 + (glitch.get(name, 0.0) if label == "delayed" else 0.0)
                rows.append(f"{name}\t{CELLS.get(name, FLOP)}\t{total:.6e}\t0.0\t0.0\t{total:.6e}")
            self.runs.append([label, self.write(f"{label}_activity.tcl", "\n".join(activity) + "\n"),
                              self.write(f"{label}_instances.tsv", "\n".join(rows) + "\n")])

    def write(self, name, text):
        path = os.path.join(self.folder, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def edit(self, label, kind, old, new):
        path = next(run for run in self.runs if run[0] == label)[1 if kind == "activity" else 2]
        with open(path) as handle:
            text = handle.read()
        self.write(os.path.basename(path), text.replace(old, new))

    def main(self):
        out = os.path.join(self.folder, "parts.rpt")
        argv = ["--netlist", self.netlist, "--out", out]
        for run in self.runs:
            argv += ["--run"] + run
        code = glitch_parts.main(argv)
        text = open(out).read() if code == 0 else None
        return code, text


class Classification(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cells = power_breakdown.read_liberty([glitch_power.LIBERTY], power_breakdown.DEFAULT_SLEW_NS)
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "final.v")
            with open(path, "w") as handle:
                handle.write(NETLIST)
            cls.design = power_breakdown.Design(power_breakdown.parse_netlist(path), cells, path)
        clocks = power_breakdown.walk_clocks(cls.design, power_breakdown.DEFAULT_CLOCKS)
        cls.design.clock_macro_pins = clocks.macro_pins
        cls.units = glitch_power.units_by_cell(cls.design, clocks)
        multipliers = {name for name, unit in cls.units.items() if unit[1].startswith("multiplier")}
        cls.cells = multipliers | glitch_power.multiplier_cone(cls.design, clocks, multipliers)

    def classify(self, levels=2, select="sample_valid"):
        return glitch_parts.classify(self.design, self.units, self.cells, re.compile(select), levels)

    def test_parts(self):
        parts = self.classify()
        self.assertEqual(parts.part, EXPECTED)
        self.assertEqual(set(parts.multiplier.values()), {"0"})
        self.assertEqual(sorted(parts.operand_pins), [("_3_", "A"), ("_3_", "B"), ("_7_", "A"), ("_7_", "B")])

    def test_adder_levels_move_the_boundary(self):
        self.assertEqual(self.classify(levels=3).part["_4_"], glitch_parts.ADDER)
        self.assertEqual(self.classify(levels=1).part["_8_"], glitch_parts.TREE)

    def test_without_the_select_register_the_select_is_a_partial_product(self):
        parts = self.classify(select="no_such_register")
        self.assertEqual(parts.part["_1_"], glitch_parts.PARTIAL)
        self.assertEqual(parts.part["_2_"], glitch_parts.PARTIAL)


class Report(unittest.TestCase):
    def test_glitch_power_by_part(self):
        with tempfile.TemporaryDirectory() as folder:
            code, text = Inputs(folder, {"_4_": 3e-6, "_9_": 1e-6}).main()
        self.assertEqual(code, 0)
        self.assertRegex(text, r"reduction tree\s+0\.001\s+0\.004\s+0\.003\s+2\.00")
        self.assertRegex(text, r"final adder\s+0\.002\s+0\.003\s+0\.001\s+2\.00")
        self.assertRegex(text, r"\nall\s+0\.010\s+0\.014\s+0\.004\s+2\.00")

    def test_missing_net_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            inputs = Inputs(folder)
            inputs.edit("delayed", "activity", 'set "::so::activity(_4_.X)" {2e+06 0.5}\n', "")
            self.assertEqual(inputs.main()[0], 1)

    def test_unparsed_activity_line_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            inputs = Inputs(folder)
            inputs.edit("zero_delay", "activity", "{1e+06 0.5}\n", "{1e+06 half}\n")
            self.assertEqual(inputs.main()[0], 1)

    def test_missing_power_row_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            inputs = Inputs(folder)
            inputs.edit("delayed", "instances", "_8_\tsg13g2_nor2_1", "_88_\tsg13g2_nor2_1")
            self.assertEqual(inputs.main()[0], 1)

    def test_other_cell_type_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            inputs = Inputs(folder)
            inputs.edit("zero_delay", "instances", "_8_\tsg13g2_nor2_1", "_8_\tsg13g2_nor2_2")
            self.assertEqual(inputs.main()[0], 1)


class Arrival(unittest.TestCase):
    PINS = [("_3_", "A"), ("_3_", "B")]

    def read(self, text):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "operand_arrival.txt")
            with open(path, "w") as handle:
                handle.write(text)
            return glitch_parts.read_arrivals(path, self.PINS)

    def test_every_pin_read(self):
        found = self.read("# pin\n_3_/A 0.5 0.6 0.7 0.8\n_3_/B 1 1.1 1.2 1.3\n")
        self.assertEqual(found["_3_/B"], [1.0, 1.1, 1.2, 1.3])

    def test_missing_pin_fails(self):
        with self.assertRaises(glitch_parts.CheckError):
            self.read("_3_/A 0.5 0.6 0.7 0.8\n")

    def test_pin_not_found_by_the_timer_fails(self):
        with self.assertRaises(glitch_parts.CheckError):
            self.read("_3_/A 0.5 0.6 0.7 0.8\n_3_/B missing\n")

    def test_pin_without_arrival_fails(self):
        with self.assertRaises(glitch_parts.CheckError):
            self.read("_3_/A 0.5 0.6 0.7 0.8\n_3_/B 1e+30 1e+30 -1e+30 -1e+30\n")


if __name__ == "__main__":
    unittest.main()

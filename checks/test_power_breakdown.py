#!/usr/bin/env python3
# ============================================================================
# test_power_breakdown.py    Power breakdown on a small netlist
# ============================================================================

import json
import os
import re
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "power_breakdown.py")
sys.path.insert(0, HERE)
sys.dont_write_bytecode = True

import power_breakdown  # noqa: E402

FLOP = "sg13g2_sdfrbpq_1"
FRONT_0 = "u_frontend.r[0]$_DFF_P_"
FRONT_1 = "u_frontend.r[1]$_DFF_P_"
FIFO = "u_result_fifo.s$_DFF_P_"
GATE = "u_frontend.u_gate_sample.u_gate"
SRAM = "g_lane[0].u_lane.g_set[0].u_sram.u_macro"

# Clock-pin energy per toggle is 1.0 pJ unconditional plus 0.4 pJ when !D,
# and D is high a quarter of the time, so 1.3 pJ.
CLOCK_PIN_PJ = 1.3
CLK_DENSITY = 2e8
GCLK_DENSITY = 5e7


def liberty():
    def table(kind, entries):
        return [f"        {kind} (passive_power_3) {{", f'          values ("{entries}");', "        }"]

    def clock_power(when, rise, fall):
        lines = ["      internal_power () {"]
        if when:
            lines.append(f'        when : "{when}";')
        lines += table("rise_power", f"0.1, {rise}, 0.9") + table("fall_power", f"0.1, {fall}, 0.9")
        return lines + ["      }"]

    def pin(name, direction, *extra):
        return [f"    pin ({name}) {{", f"      direction : {direction};", *extra, "    }"]

    def simple(name, inputs, output, function):
        lines = [f"  cell ({name}) {{", "    area : 7.2;"]
        for item in inputs:
            lines += pin(item, "input", "      capacitance : 0.002;")
        lines += pin(output, "output", f'      function : "{function}";')
        return lines + ["  }"]

    lines = ["/* small library for the power breakdown test */",
             "library (small) {",
             "  capacitive_load_unit (1,pf);",
             '  voltage_unit : "1V";',
             '  time_unit : "1ns";',
             "  power_lut_template (passive_power_3) {",
             "    variable_1 : input_transition_time;",
             '    index_1 ("0.01, 0.1, 0.5");',
             "  }"]
    lines += simple("sg13g2_buf_1", ["A"], "X", "A")
    lines += simple("sg13g2_inv_1", ["A"], "Y", "!(A)")
    lines += simple("sg13g2_nand2_1", ["A", "B"], "Y", "!(A&B)")
    lines += simple("sg13g2_and2_1", ["A", "B"], "X", "A&B")
    lines += ["  cell (sg13g2_tielo) {", *pin("L_LO", "output", '      function : "0";'), "  }"]
    lines += ["  cell (sg13g2_fill_1) {", "    area : 1.8;", "  }"]
    lines += ["  cell (sg13g2_slgcp_1) {",
              '    clock_gating_integrated_cell : "latch_posedge_precontrol";',
              '    statetable ("CLK GATE SCE", "int_GATE") {',
              '      table : "L L L : - : L, \\',
              '               H - - : - : N";',
              "    }",
              *pin("GCLK", "output", "      clock_gate_out_pin : true;", '      state_function : "CLK * int_GATE";'),
              *pin("CLK", "input", "      clock_gate_clock_pin : true;", "      clock : true;"),
              *pin("GATE", "input", "      clock_gate_enable_pin : true;"),
              *pin("SCE", "input", '      clock_gate_test_pin : "true";'),
              "  }"]
    lines += [f"  cell ({FLOP}) {{",
              '    ff (IQ, IQN) {', '      clocked_on : "CLK";', '      next_state : "(D*!SCE)+(SCD*SCE)";', "    }",
              *pin("Q", "output", '      function : "IQ";',
                   "      internal_power () {", '        related_pin : "CLK";',
                   *table("rise_power", "5, 5, 5"), *table("fall_power", "5, 5, 5"), "      }"),
              "    pin (CLK) {", "      clock : true;", "      direction : input;",
              *clock_power(None, 0.9, 1.1), *clock_power("!D", 0.3, 0.5), *clock_power("(D * SCE)", 7, 7),
              "    }",
              *pin("D", "input"), *pin("RESET_B", "input"), *pin("SCD", "input"), *pin("SCE", "input"),
              "  }"]
    return "\n".join(lines + ["}"]) + "\n"


def netlist():
    flop_pins = "RESET_B(1'b1)"
    return f"""// small netlist
module talca_ve (clk, en, din, dout, dout2);
 input clk;
 input en;
 input din;
 output dout;
 output [1:0] dout2;

 wire clk_buf;
 wire gclk;
 wire [2:0] q;
 wire n1, n2, n4, n5, n6, n7, n8, dout_int;

 sg13g2_buf_1 clkbuf_0_clk (.A(clk), .X(clk_buf));
 sg13g2_slgcp_1 \\{GATE} (.CLK(clk_buf), .GATE(en), .SCE(1'b0), .GCLK(gclk));
 {FLOP} \\{FRONT_0}  (.CLK(gclk), .D(n1), .Q(q[0]), .{flop_pins}, .SCD(n4), .SCE(n6));
 {FLOP} \\{FRONT_1}  (.CLK(gclk), .D(q[0]), .Q(q[1]), .{flop_pins}, .SCD(n5), .SCE(1'b0));
 {FLOP} \\{FIFO}  (.CLK(clk_buf), .D(n2), .Q(q[2]), .RESET_B(n6), .SCD(n5), .SCE(n6));
 sg13g2_nand2_1 _101_ (.A(din), .B(n8), .Y(n1));
 sg13g2_inv_1 rebuffer5 (.A(q[1]), .Y(n2));
 sg13g2_buf_1 _103_ (.A(q[2]), .X(dout_int));
 sg13g2_buf_1 port_buffer1 (.A(dout_int), .X(dout));
 sg13g2_tielo _104_ (.L_LO(n4));
 sg13g2_and2_1 _105_ (.A(din), .B(q[0]), .X(n5));
 sg13g2_and2_1 _106_ (.A(din), .B(en), .X(n6));
 sg13g2_inv_1 _107_ (.A(din), .Y(n7));
 sg13g2_buf_1 _108_ (.A(q[2]), .X(n8));
 RM_TEST_SRAM \\{SRAM}  (.A_CLK(clk_buf), .A_DIN({{q[0], q[1]}}), .A_DOUT(dout2));
endmodule
"""


POWER_MW = {
    "clkbuf_0_clk": ("sg13g2_buf_1", 1.0),
    GATE: ("sg13g2_slgcp_1", 0.2),
    FRONT_0: (FLOP, 0.5),
    FRONT_1: (FLOP, 0.5),
    FIFO: (FLOP, 0.6),
    "_101_": ("sg13g2_nand2_1", 0.1),
    "rebuffer5": ("sg13g2_inv_1", 0.05),
    "_103_": ("sg13g2_buf_1", 0.04),
    "port_buffer1": ("sg13g2_buf_1", 0.03),
    "_104_": ("sg13g2_tielo", 0.001),
    "_105_": ("sg13g2_and2_1", 0.02),
    "_106_": ("sg13g2_and2_1", 0.025),
    "_107_": ("sg13g2_inv_1", 0.01),
    "_108_": ("sg13g2_buf_1", 0.03),
    SRAM: ("RM_TEST_SRAM", 2.0),
    "FILLER_0_0": ("sg13g2_fill_1", 0.0),
}
TOTAL_MW = 5.106


def instances(power=POWER_MW):
    lines = ["instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"]
    for name, (cell, milliwatts) in power.items():
        watts = milliwatts / 1e3
        lines.append(f"{name}\t{cell}\t{watts * 0.7!r}\t{watts * 0.2!r}\t{watts * 0.1!r}\t{watts!r}")
    return "\n".join(lines) + "\n"


def activity():
    def escaped(name):
        return re.sub(r"([\[\]$])", r"\\\1", name)

    pins = {"clk": (CLK_DENSITY, 0.5), f"{GATE}.GCLK": (GCLK_DENSITY, 0.125)}
    for flop, density in ((FRONT_0, GCLK_DENSITY), (FRONT_1, GCLK_DENSITY), (FIFO, CLK_DENSITY)):
        pins[f"{flop}.CLK"] = (density, 0.5)
        pins[f"{flop}.D"] = (1e6, 0.25)
        pins[f"{flop}.SCE"] = (0, 0)
    lines = [f'set "::so::activity({escaped(pin)})" {{{density:g} {duty:g}}}' for pin, (density, duty) in pins.items()]
    lines += ["foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {",
              "    foreach object $objects { }",
              "}"]
    return "\n".join(lines) + "\n"


def signoff(power_mw=TOTAL_MW):
    return json.dumps({"figures": {"power_mw": power_mw, "clock_power_mw": 1.2, "sequential_power_mw": 1.6,
                                   "combinational_power_mw": 0.306, "macro_power_mw": 2.0}})


def number(report, pattern):
    found = re.search(pattern + r" +(\d+) +(\d+\.\d{3}) +(\d+\.\d)$", report, re.M)
    if not found:
        raise AssertionError(f"no row {pattern!r} in\n{report}")
    return int(found[1]), float(found[2])


class PowerBreakdownTest(unittest.TestCase):

    def run_check(self, texts=None, drop=(), extra=()):
        inputs = {"instances": instances(), "activity": activity(), "netlist": netlist(),
                  "liberty": liberty(), "signoff": signoff()}
        inputs.update(texts or {})
        with tempfile.TemporaryDirectory() as folder:
            paths = {}
            for key, text in inputs.items():
                paths[key] = os.path.join(folder, key)
                if key not in drop:
                    with open(paths[key], "w") as channel:
                        channel.write(text)
            out = os.path.join(folder, "power.rpt")
            arguments = [sys.executable, CHECK, "--out", out, "--clock", "clk", *extra]
            for key, path in paths.items():
                arguments += [f"--{key}", path]
            run = subprocess.run(arguments, capture_output=True, text=True)
            report = ""
            if os.path.exists(out):
                with open(out) as channel:
                    report = channel.read()
        return run.returncode, run.stdout + run.stderr, report

    def test_classes_add_up(self):
        rc, out, report = self.run_check()
        self.assertEqual(rc, 0, out)
        self.assertTrue(report.startswith("# Generated by checks/power_breakdown.py from "))
        self.assertIn("estimate", report.splitlines()[2])
        clock_pins = 2 * GCLK_DENSITY * CLOCK_PIN_PJ * 1e-9 + CLK_DENSITY * CLOCK_PIN_PJ * 1e-9
        expected = {
            "  clock tree buffers": (1, 1.0),
            "  clock gates": (1, 0.2),
            r"  flop clock pins \(estimate\)": (3, round(clock_pins, 3)),
            r"Flop data \(flops less clock pins\)": (3, round(1.6 - clock_pins, 3)),
            "SRAMs": (1, 2.0),
            "Other logic": (3, 0.145),
            "  repair": (1, 0.05),
            "  port": (1, 0.03),
            "  synthesis": (3, 0.08),
            "  tie": (1, 0.001),
            "Physical cells": (1, 0.0),
            "Total": (16, TOTAL_MW),
        }
        for label, value in expected.items():
            self.assertEqual(number(report, label), value, label)
        self.assertAlmostEqual(clock_pins, 0.39)

    def test_signoff_groups_are_compared(self):
        rc, out, report = self.run_check()
        self.assertEqual(rc, 0, out)
        self.assertRegex(report, r"clock +1\.200 +1\.200 +\+0\.000")
        self.assertRegex(report, r"sequential +1\.600 +1\.600 +\+0\.000")
        self.assertRegex(report, r"combinational +0\.306 +0\.306 +\+0\.000")

    def test_units_by_name_and_connectivity(self):
        rc, out, report = self.run_check()
        self.assertEqual(rc, 0, out)
        units = {}
        for line in report[report.index("2. Power by unit"):report.index("3. Clock gates")].splitlines():
            found = re.match(r"(\S.*?|  \S.*?) +(\d+) +(\d+) +(\d+) +(\d+\.\d{3}) +\d+\.\d$", line)
            if found:
                units[found[1]] = (int(found[2]), int(found[4]), float(found[5]))
        # _101_, _108_, _104_ and the tie between front end and FIFO (_105_) go to the front end;
        # rebuffer5 and _106_, which feeds two FIFO pins and one front-end pin, go to the FIFO.
        self.assertEqual(units["front end"], (7, 4, 1.351))
        self.assertEqual(units["result FIFO"], (3, 2, 0.675))
        self.assertEqual(units["  SRAM 0"], (1, 0, 2.0))
        self.assertEqual(units["clock tree"], (1, 0, 1.0))
        self.assertEqual(units["  port buffers"], (1, 0, 0.03))
        self.assertEqual(units["  output ports"], (1, 1, 0.04))
        self.assertEqual(units["  unassigned"], (1, 0, 0.01))
        self.assertEqual(units["physical cells"], (1, 0, 0.0))
        self.assertEqual(units["Total"], (16, 7, TOTAL_MW))
        self.assertIn("Unassigned: 1 cells, 0.010 mW (largest _107_).", report)

    def test_clock_gate_table(self):
        rc, out, report = self.run_check()
        self.assertEqual(rc, 0, out)
        self.assertRegex(report, r"\nu_frontend\.u_gate_sample +clk +25\.0 +2 +0 +1\.000 +0\.000 +0\.200\n")
        self.assertRegex(report, r"\(free-running clk\) +clk +100\.0 +1 +1 +0\.600 +1\.000 +-\n")
        self.assertRegex(report, r"u_frontend\.r\[\] +2 +u_frontend\.u_gate_sample +1\.000")
        self.assertRegex(report, r"u_result_fifo\.s +1 +clk \(free\) +0\.600")

    def test_missing_file_fails(self):
        rc, out, report = self.run_check(drop=("activity",))
        self.assertEqual(rc, 1, out)
        self.assertRegex(out, r"activity: No such file")
        self.assertEqual(report, "")

    def test_unparsed_instance_line_fails(self):
        text = instances().replace("\t0.0001\n", "\tabc\n", 1)
        self.assertNotEqual(text, instances())
        rc, out, _ = self.run_check({"instances": text})
        self.assertEqual(rc, 1, out)
        self.assertRegex(out, r"instances:\d+: unparsed line")

    def test_truncated_instances_fail(self):
        text = instances()
        rc, out, _ = self.run_check({"instances": text[:len(text) // 2]})
        self.assertEqual(rc, 1, out)
        self.assertRegex(out, r"instances:\d+: unparsed line|no power for")

    def test_netlist_instance_without_power_fails(self):
        power = {name: row for name, row in POWER_MW.items() if name != "_105_"}
        rc, out, _ = self.run_check({"instances": instances(power)})
        self.assertEqual(rc, 1, out)
        self.assertIn("no power for 1 netlist instances, first _105_", out)

    def test_powered_row_outside_netlist_fails(self):
        power = dict(POWER_MW, spare_1=("sg13g2_inv_1", 0.01))
        rc, out, _ = self.run_check({"instances": instances(power)})
        self.assertEqual(rc, 1, out)
        self.assertIn("no instance spare_1 (sg13g2_inv_1)", out)

    def test_negative_leakage_fails(self):
        lines = instances().split("\n")
        fields = lines[1].split("\t")
        fields[4] = "-" + fields[4]
        fields[5] = repr(float(fields[2]) + float(fields[3]) + float(fields[4]))
        lines[1] = "\t".join(fields)
        rc, out, _ = self.run_check({"instances": "\n".join(lines)})
        self.assertEqual(rc, 1, out)
        self.assertIn("is negative or not finite", out)

    def test_row_total_not_its_parts_fails(self):
        text = instances().replace("0.0001\n", "0.0002\n", 1)
        rc, out, _ = self.run_check({"instances": text})
        self.assertEqual(rc, 1, out)
        self.assertIn("is not internal + switching + leakage", out)

    def test_signoff_total_differs_fails(self):
        rc, out, _ = self.run_check({"signoff": signoff(TOTAL_MW * 1.01)})
        self.assertEqual(rc, 1, out)
        self.assertIn("power_mw 5.1571 differs from the 5.1060 mW", out)

    def test_sums_off_by_more_than_tolerance_fail(self):
        power_breakdown.check_sum("the units", [1.0, 2.0], 3.0029)
        with self.assertRaisesRegex(power_breakdown.InputError, "the units sum to 3000.0000 mW"):
            power_breakdown.check_sum("the units", [1.0, 2.0], 3.004)

    def test_unparsed_activity_fails(self):
        text = activity().replace('set "::so::activity(clk)"', 'set ::so::activity(clk)')
        rc, out, _ = self.run_check({"activity": text})
        self.assertEqual(rc, 1, out)
        self.assertRegex(out, r"activity:1: unparsed line")

    def test_flop_clock_without_activity_fails(self):
        text = "\n".join(line for line in activity().splitlines() if "r\\[1\\]\\$_DFF_P_.CLK" not in line)
        rc, out, _ = self.run_check({"activity": text + "\n"})
        self.assertEqual(rc, 1, out)
        self.assertIn(f"no activity for {FRONT_1}.CLK", out)

    def test_unparsed_liberty_fails(self):
        text = liberty().replace("    area : 7.2;", "    area 7.2;", 1)
        rc, out, _ = self.run_check({"liberty": text})
        self.assertEqual(rc, 1, out)
        self.assertRegex(out, r"liberty:\d+: unparsed")

    def test_unparsed_netlist_fails(self):
        text = netlist().replace(".X(clk_buf));", ".X(clk_buf);", 1)
        rc, out, _ = self.run_check({"netlist": text})
        self.assertEqual(rc, 1, out)
        self.assertRegex(out, r"netlist:14: unparsed connection of clkbuf_0_clk")

    def test_condition_probability(self):
        tree = power_breakdown.parse_condition("(RESET_B * !SCD) + SCE'", "test")
        duty = {"RESET_B": 1.0, "SCD": 0.25, "SCE": 0.5}.get
        self.assertAlmostEqual(power_breakdown.probability(tree, duty), 0.75 + 0.5 - 0.75 * 0.5)


if __name__ == "__main__":
    unittest.main()

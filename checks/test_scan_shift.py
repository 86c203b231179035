#!/usr/bin/env python3
# ============================================================================
# test_scan_shift.py    Scan shift check on small good and broken netlists
# ============================================================================

import os
import re
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
CHECK = os.path.join(HERE, "scan_shift.py")
PLACED_NETLIST = os.path.join(ROOT, "build", "talca_ve", "place.v")
PLACED_CHAINS = os.path.join(ROOT, "build", "talca_ve", "scan_chains.txt")

FLOPS_PER_CHAIN = 3
GATED_CHAIN = 2
BUFFERED_CHAIN = 5

PORTS = """
module talca_ve (clk, pclk, rst_n, presetn, smp_valid, smp_sos, smp_i, smp_q,
                 res_valid, res_ready, res_data, apb_psel, apb_penable, apb_pwrite,
                 apb_paddr, apb_pwdata, apb_prdata, apb_pready, apb_pslverr,
                 test_mode, scan_en, scan_in, scan_out);
  input clk, pclk, rst_n, presetn, smp_valid, smp_sos, res_ready;
  input apb_psel, apb_penable, apb_pwrite, test_mode, scan_en;
  input [9:0] smp_i;
  input [9:0] smp_q;
  input [11:0] apb_paddr;
  input [31:0] apb_pwdata;
  input [7:0] scan_in;
  output res_valid, apb_pready, apb_pslverr;
  output [63:0] res_data;
  output [31:0] apb_prdata;
  output [7:0] scan_out;
  wire gated_clk;
  assign res_valid = 1'b0;
  assign apb_pready = 1'b0;
  assign apb_pslverr = 1'b0;
  assign res_data = 64'd0;
  assign apb_prdata = 32'd0;
  sg13g2_slgcp_1 u_gate (.GCLK(gated_clk), .GATE(1'b0), .CLK(clk), .SCE(test_mode));
"""


def flop_name(chain, position):
    return "u_chain%d.data_q[%d]$_DFF_P_" % (chain, position)


def small_netlist():
    lines = [PORTS]
    for chain in range(8):
        clock = "pclk" if chain == 7 else ("gated_clk" if chain == GATED_CHAIN else "clk")
        previous = "scan_in[%d]" % chain
        for position in range(FLOPS_PER_CHAIN):
            output = "chain%d_q%d" % (chain, position)
            lines.append("  wire %s;" % output)
            if chain == BUFFERED_CHAIN and position == 1:
                previous = buffered(lines, previous, output)
            lines.append("  sg13g2_sdfrbpq_1 \\%s  (.Q(%s), .CLK(%s), .D(1'b0), .RESET_B(rst_n), "
                         ".SCD(%s), .SCE(scan_en));" % (flop_name(chain, position), output, clock, previous))
            previous = output
        if chain == BUFFERED_CHAIN:
            lines.append("  sg13g2_buf_2 out_buffer%d (.A(%s),\n    .X(scan_out[%d]));" % (chain, previous, chain))
        else:
            lines.append("  assign scan_out[%d] = %s;" % (chain, previous))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def buffered(lines, source, name):
    # two inverters keep the shifted data true
    stages = [("sg13g2_buf_1", "X"), ("sg13g2_inv_1", "Y"), ("sg13g2_dlygate4sd3_1", "X"), ("sg13g2_inv_2", "Y")]
    for number, (master, output_pin) in enumerate(stages):
        net = "%s_link%d" % (name, number)
        lines.append("  wire %s;" % net)
        lines.append("  %s link_%s_%d (.A(%s), .%s(%s));" % (master, name, number, source, output_pin, net))
        source = net
    return source


def chain_list(lengths=None):
    lines = ["# chain scan_in scan_out clock length, then the flops from scan_in to scan_out"]
    for chain in range(8):
        length = FLOPS_PER_CHAIN if lengths is None else lengths[chain]
        clock = "pclk" if chain == 7 else "clk"
        lines.append("chain %d scan_in[%d] scan_out[%d] %s %d" % (chain, chain, chain, clock, length))
        for position in range(length):
            lines.append("  " + flop_name(chain, position))
    return "\n".join(lines) + "\n"


def run_check(folder, netlist_text, chains_text, options=()):
    netlist = os.path.join(folder, "talca_ve.v")
    chains = os.path.join(folder, "scan_chains.txt")
    with open(netlist, "w") as handle:
        handle.write(netlist_text)
    with open(chains, "w") as handle:
        handle.write(chains_text)
    return subprocess.run([sys.executable, CHECK, netlist, chains, "--out", os.path.join(folder, "out"),
                           "--timeout", "300"] + list(options),
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def swap_lines(text, first, second):
    lines = text.split("\n")
    one, other = lines.index(first), lines.index(second)
    lines[one], lines[other] = lines[other], lines[one]
    return "\n".join(lines)


class ScanShiftTest(unittest.TestCase):

    def test_good_netlist_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run_check(folder, small_netlist(), chain_list())
            self.assertEqual(result.returncode, 0, result.stdout)
            self.assertIn("length seen %d" % FLOPS_PER_CHAIN, result.stdout)

    def test_cut_scan_connection_fails(self):
        text = small_netlist()
        cut, count = re.subn(r"\.SCD\(chain%d_q0\)" % GATED_CHAIN, ".SCD()", text)
        self.assertEqual(count, 1)
        with tempfile.TemporaryDirectory() as folder:
            result = run_check(folder, cut, chain_list())
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertIn("chain %d" % GATED_CHAIN, result.stdout)

    def test_wrong_chain_length_fails(self):
        lengths = [FLOPS_PER_CHAIN] * 8
        lengths[4] -= 1
        with tempfile.TemporaryDirectory() as folder:
            result = run_check(folder, small_netlist(), chain_list(lengths))
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertIn("chain 4: scan_out[4] comes from %s, expected %s"
                          % (flop_name(4, FLOPS_PER_CHAIN - 1), flop_name(4, FLOPS_PER_CHAIN - 2)),
                          result.stdout)

    def test_chain_on_wrong_clock_fails(self):
        text = small_netlist().replace(".CLK(pclk)", ".CLK(clk)")
        with tempfile.TemporaryDirectory() as folder:
            result = run_check(folder, text, chain_list())
            self.assertNotEqual(result.returncode, 0, result.stdout)

    # CI sets REQUIRE_PLACED after placement, so there a missing netlist
    # fails instead of skipping.
    def test_placed_netlist_passes(self):
        if not (os.path.isfile(PLACED_NETLIST) and os.path.isfile(PLACED_CHAINS)):
            if os.environ.get("REQUIRE_PLACED"):
                self.fail("no placed netlist in build/talca_ve")
            self.skipTest("no placed netlist in build/talca_ve")
        with tempfile.TemporaryDirectory() as folder:
            result = subprocess.run([sys.executable, CHECK, PLACED_NETLIST, PLACED_CHAINS,
                                     "--out", os.path.join(folder, "out")],
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            self.assertEqual(result.returncode, 0, result.stdout)


class ScanOrderTest(unittest.TestCase):

    def check(self, netlist_text, chains_text):
        with tempfile.TemporaryDirectory() as folder:
            return run_check(folder, netlist_text, chains_text, ["--order-only"])

    def assert_fails(self, result, message):
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL scan order", result.stdout)
        self.assertIn(message, result.stdout)

    def test_good_order_passes(self):
        result = self.check(small_netlist(), chain_list())
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("PASS scan order: 8 chains, %d flops" % (8 * FLOPS_PER_CHAIN), result.stdout)

    def test_swapped_flops_fail(self):
        first, second = flop_name(BUFFERED_CHAIN, 0), flop_name(BUFFERED_CHAIN, 1)
        chains = swap_lines(chain_list(), "  " + first, "  " + second)
        result = self.check(small_netlist(), chains)
        self.assert_fails(result, "chain %d flop 0: SCD of %s comes from %s, expected port scan_in[%d]"
                          % (BUFFERED_CHAIN, second, first, BUFFERED_CHAIN))
        self.assertIn("chain %d flop 1: SCD of %s comes from port scan_in[%d], expected %s"
                      % (BUFFERED_CHAIN, first, BUFFERED_CHAIN, second), result.stdout)
        self.assertIn("chain %d flop 2: SCD of %s comes from %s, expected %s"
                      % (BUFFERED_CHAIN, flop_name(BUFFERED_CHAIN, 2), second, first), result.stdout)

    def test_swapped_chain_ends_fail(self):
        last, before = flop_name(3, FLOPS_PER_CHAIN - 1), flop_name(3, FLOPS_PER_CHAIN - 2)
        chains = swap_lines(chain_list(), "  " + last, "  " + before)
        result = self.check(small_netlist(), chains)
        self.assert_fails(result, "chain 3: scan_out[3] comes from %s, expected %s" % (last, before))

    def test_logic_gate_in_trace_fails(self):
        text = small_netlist().replace("sg13g2_dlygate4sd3_1 link_chain5_q1_2 (.A(chain5_q1_link1), .X(",
                                       "sg13g2_nand2_1 link_chain5_q1_2 (.A(chain5_q1_link1), .B(scan_en), .Y(")
        self.assertIn("sg13g2_nand2_1", text)
        result = self.check(text, chain_list())
        self.assert_fails(result, "chain %d flop 1: SCD of %s cannot be traced, net chain5_q1_link2 "
                          "comes from Y of sg13g2_nand2_1 link_chain5_q1_2" % (BUFFERED_CHAIN,
                                                                               flop_name(BUFFERED_CHAIN, 1)))

    def test_undriven_scan_input_fails(self):
        text = small_netlist().replace(".A(chain5_q0), .X(chain5_q1_link0)", ".A(floating), .X(chain5_q1_link0)")
        self.assertIn("floating", text)
        result = self.check(text, chain_list())
        self.assert_fails(result, "SCD of %s cannot be traced, net floating has no driver"
                          % flop_name(BUFFERED_CHAIN, 1))

    def test_tied_scan_input_fails(self):
        text = re.sub(r"\.SCD\(chain1_q0\)", ".SCD(1'b1)", small_netlist())
        result = self.check(text, chain_list())
        self.assert_fails(result, "chain 1 flop 1: SCD of %s cannot be traced, SCD is tied to a constant"
                          % flop_name(1, 1))

    def test_missing_flop_fails(self):
        chains = chain_list().replace(flop_name(6, 1), "u_chain6.spare_q$_DFF_P_")
        result = self.check(small_netlist(), chains)
        self.assert_fails(result, "chain 6 flop 1: u_chain6.spare_q$_DFF_P_ is not in the netlist")

    def test_flop_listed_twice_fails(self):
        chains = chain_list().replace(flop_name(6, 1), flop_name(6, 0))
        result = self.check(small_netlist(), chains)
        self.assert_fails(result, "chain 6 flop 1: %s is listed twice" % flop_name(6, 0))

    def test_flop_on_no_chain_fails(self):
        text = small_netlist().replace(
            "endmodule",
            "  sg13g2_sdfrbpq_1 \\u_extra.hold_q$_DFF_P_  (.Q(), .CLK(clk), .D(1'b0), .RESET_B(rst_n), "
            ".SCD(chain0_q1), .SCE(scan_en));\nendmodule")
        result = self.check(text, chain_list())
        self.assert_fails(result, "u_extra.hold_q$_DFF_P_ is on no chain, but its SCD comes from %s"
                          % flop_name(0, 1))

    def test_unparsed_netlist_line_fails(self):
        text = small_netlist().replace("  wire gated_clk;", "  wire gated_clk;\n  always @(posedge clk) x <= 1;")
        line = text.split("\n").index("  always @(posedge clk) x <= 1;") + 1
        result = self.check(text, chain_list())
        self.assert_fails(result, "talca_ve.v:%d: cannot parse: @(posedge clk)" % line)

    def test_unknown_statement_fails(self):
        text = small_netlist().replace("  wire gated_clk;", "  wire gated_clk;\n  initial x = 1;")
        result = self.check(text, chain_list())
        self.assert_fails(result, "unknown cell initial")

    def test_positional_pins_fail(self):
        text = small_netlist().replace(".A(chain5_q0), .X(chain5_q1_link0)", "chain5_q0, chain5_q1_link0")
        result = self.check(text, chain_list())
        self.assert_fails(result, "expected .")

    def test_unparsed_chain_line_fails(self):
        chains = chain_list().replace("  " + flop_name(3, 0), "chain three\n  " + flop_name(3, 0))
        result = self.check(small_netlist(), chains)
        self.assert_fails(result, "unreadable line: chain three")


if __name__ == "__main__":
    unittest.main()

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
            lines.append("  sg13g2_sdfrbpq_1 \\%s  (.Q(%s), .CLK(%s), .D(1'b0), .RESET_B(rst_n), "
                         ".SCD(%s), .SCE(scan_en));" % (flop_name(chain, position), output, clock, previous))
            previous = output
        lines.append("  assign scan_out[%d] = %s;" % (chain, previous))
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def chain_list(lengths=None):
    lines = ["# chain scan_in scan_out clock length, then the flops from scan_in to scan_out"]
    for chain in range(8):
        length = FLOPS_PER_CHAIN if lengths is None else lengths[chain]
        clock = "pclk" if chain == 7 else "clk"
        lines.append("chain %d scan_in[%d] scan_out[%d] %s %d" % (chain, chain, chain, clock, length))
        for position in range(length):
            lines.append("  " + flop_name(chain, position))
    return "\n".join(lines) + "\n"


def run_check(folder, netlist_text, chains_text):
    netlist = os.path.join(folder, "talca_ve.v")
    chains = os.path.join(folder, "scan_chains.txt")
    with open(netlist, "w") as handle:
        handle.write(netlist_text)
    with open(chains, "w") as handle:
        handle.write(chains_text)
    return subprocess.run([sys.executable, CHECK, netlist, chains, "--out", os.path.join(folder, "out"),
                           "--timeout", "300"],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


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
            self.assertIn("chain 4: length seen %d, listed %d" % (FLOPS_PER_CHAIN, FLOPS_PER_CHAIN - 1),
                          result.stdout)

    def test_chain_on_wrong_clock_fails(self):
        text = small_netlist().replace(".CLK(pclk)", ".CLK(clk)")
        with tempfile.TemporaryDirectory() as folder:
            result = run_check(folder, text, chain_list())
            self.assertNotEqual(result.returncode, 0, result.stdout)

    @unittest.skipUnless(os.path.isfile(PLACED_NETLIST) and os.path.isfile(PLACED_CHAINS),
                         "no placed netlist in build/talca_ve")
    def test_placed_netlist_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            result = subprocess.run([sys.executable, CHECK, PLACED_NETLIST, PLACED_CHAINS,
                                     "--out", os.path.join(folder, "out")],
                                    stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
            self.assertEqual(result.returncode, 0, result.stdout)


if __name__ == "__main__":
    unittest.main()

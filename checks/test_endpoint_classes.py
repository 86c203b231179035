#!/usr/bin/env python3
# ============================================================================
# test_endpoint_classes.py    Endpoint classes on small tables
# ============================================================================

import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "endpoint_classes.py")
HEADER = "slack\tstart\tend\tstart_kind\tend_kind\tstart_clock\tend_clock\tdepth\tcell_ns\twire_ns\n"

ROWS = [
    "-0.400\tu_fit.u_seq.fields_q[2]$_DFF_P_/Q\tu_fit.u_op.a_q[15]$_DFF_P_/D\tregister\tregister\tclk\tclk\t11\t6.4\t0.3\n",
    "-0.100\tu_fit.u_seq.fields_q[3]$_DFF_P_/Q\tu_fit.u_op.a_q[16]$_DFF_P_/D\tregister\tregister\tclk\tclk\t12\t6.1\t0.3\n",
    "0.200\tu_fit.u_seq.fields_q[4]$_DFF_P_/Q\tu_fit.u_op.a_q[17]$_DFF_P_/D\tregister\tregister\tclk\tclk\t12\t6.1\t0.3\n",
    "0.500\tg_lane[1].u_sram.u_macro/A_CLK\tg_lane[1].read_q[3]$_DFF_P_/D\tsram\tregister\tclk\tclk\t1\t6.5\t0.1\n",
    "-0.050\tu_bridge.req_q$_DFF_P_/Q\tu_csr.sync.stage1_q$_DFF_P_/D\tregister\tregister\tpclk\tclk\t0\t0.4\t0.2\n",
]


class EndpointClassesTest(unittest.TestCase):

    def run_script(self, text):
        with tempfile.TemporaryDirectory() as folder:
            path = os.path.join(folder, "paths.tsv")
            with open(path, "w") as channel:
                channel.write(text)
            return subprocess.run([sys.executable, SCRIPT, path], capture_output=True, text=True)

    def test_groups_and_counts(self):
        result = self.run_script(HEADER + "".join(ROWS))
        self.assertEqual(result.returncode, 0, result.stderr)
        lines = result.stdout.splitlines()
        sequencer = [line for line in lines if line.startswith("u_fit.u_seq to u_fit.u_op")]
        self.assertEqual(len(sequencer), 1)
        self.assertEqual(sequencer[0].split()[-5:], ["-0.400", "2", "1", "11", "4.5"])
        self.assertTrue(any(line.startswith("SRAM read to g_lane[*]") for line in lines))
        self.assertTrue(any(line.startswith("crossing pclk to clk") for line in lines))

    def test_worst_class_first(self):
        result = self.run_script(HEADER + "".join(reversed(ROWS)))
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertTrue(result.stdout.splitlines()[4].startswith("u_fit.u_seq to u_fit.u_op"))

    def test_fails_on_short_row(self):
        result = self.run_script(HEADER + ROWS[0] + "-0.1\tonly\tthree\n")
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("fields", result.stderr)

    def test_fails_on_bad_number(self):
        result = self.run_script(HEADER + ROWS[0].replace("6.4", "six"))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("does not parse", result.stderr)

    def test_fails_on_empty_table(self):
        result = self.run_script(HEADER)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no endpoints", result.stderr)


if __name__ == "__main__":
    unittest.main()

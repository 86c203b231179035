#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# test_unreset_register.py
# The unreset-register check on good and bad registers
# ----------------------------------------------------------------------------

import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "unreset_register.py")


def run_check(register, folder):
    return subprocess.run([sys.executable, CHECK, "--register", register, "--out", folder],
                          stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


class UnresetRegister(unittest.TestCase):

    def test_opcode_register_needs_no_reset(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run_check("op_q", folder)
            self.assertEqual(result.returncode, 0, result.stdout)
            self.assertIn("PASS unreset", result.stdout)

    # busy_q gates every fit, so without its reset the workload must fail.
    def test_busy_register_without_reset_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run_check("busy_q", folder)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertIn("FAIL unreset", result.stdout)


if __name__ == "__main__":
    unittest.main()

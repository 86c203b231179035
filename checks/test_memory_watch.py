#!/usr/bin/env python3
# ============================================================================
# test_memory_watch.py    Memory sampler on short commands
# ============================================================================

import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "memory_watch.py")

MEMINFO = "MemTotal:       49487520 kB\nMemFree:         1000000 kB\nMemAvailable:   41098912 kB\n"


class MemoryWatchTest(unittest.TestCase):

    def run_watch(self, meminfo, command, margin=0.0):
        with tempfile.TemporaryDirectory() as folder:
            info = os.path.join(folder, "meminfo")
            with open(info, "w") as channel:
                channel.write(meminfo)
            log = os.path.join(folder, "memory.log")
            result = subprocess.run(
                [sys.executable, CHECK, "--interval", "0.1", "--log", log, "--meminfo", info,
                 "--margin-gb", str(margin), "--"] + command,
                capture_output=True, text=True)
            with open(log) as channel:
                lines = channel.read().splitlines()
        return result, lines

    def test_pass(self):
        result, lines = self.run_watch(MEMINFO, ["sleep", "0.3"])
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("memory in use, peak 8.0 GB", result.stdout)
        self.assertIn("memory available, least 39.2 GB", result.stdout)
        self.assertGreaterEqual(len(lines), 2)

    def test_command_fails(self):
        result, _ = self.run_watch(MEMINFO, ["false"])
        self.assertEqual(result.returncode, 1)
        self.assertIn("FAIL: the command exited with 1", result.stdout)

    def test_below_margin(self):
        result, _ = self.run_watch(MEMINFO, ["sleep", "0.2"], margin=40.0)
        self.assertEqual(result.returncode, 1)
        self.assertIn("below the margin of 40 GB", result.stdout)

    def test_unreadable_meminfo(self):
        result, _ = self.run_watch("MemTotal: 100 kB\n", ["sleep", "0.2"])
        self.assertEqual(result.returncode, 1)
        self.assertIn("no MemTotal or MemAvailable line", result.stdout)

    def test_no_command(self):
        result = subprocess.run([sys.executable, CHECK, "--log", os.devnull], capture_output=True, text=True)
        self.assertNotEqual(result.returncode, 0)


if __name__ == "__main__":
    unittest.main()

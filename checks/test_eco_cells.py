#!/usr/bin/env python3
# ============================================================================
# test_eco_cells.py    ECO cell count on small layouts
# ============================================================================

import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "eco_cells.py")


def layout(components):
    lines = [f"COMPONENTS {len(components)} ;"]
    for name, master, x, y in components:
        lines.append(f"- {name} {master} + PLACED ( {x} {y} ) N ;")
    lines.append("END COMPONENTS")
    return "VERSION 5.8 ;\nDESIGN talca_ve ;\n" + "\n".join(lines) + "\nEND DESIGN\n"


BASE = [("a", "sg13g2_inv_1", 0, 0), ("b", "sg13g2_nand2_1", 480, 0),
        ("c", "sg13g2_buf_1", 960, 0), ("fill_1", "sg13g2_fill_2", 1440, 0)]


class EcoCellsTest(unittest.TestCase):

    def run_check(self, base, eco, limit, *extra):
        with tempfile.TemporaryDirectory() as folder:
            paths = []
            for name, components in (("base.def", base), ("eco.def", eco)):
                path = os.path.join(folder, name)
                with open(path, "w") as channel:
                    channel.write(layout(components))
                paths.append(path)
            return subprocess.run([sys.executable, CHECK, *paths, "--limit", str(limit), *extra],
                                  capture_output=True, text=True)

    def test_counts_within_limit(self):
        eco = [BASE[0], ("b", "sg13g2_nand2_2", 480, 0), ("d", "sg13g2_inv_1", 1440, 0),
               ("fill_2", "sg13g2_fill_1", 1920, 0)]
        result = self.run_check(BASE, eco, 2)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("added 1, moved 0, resized 1, removed 1", result.stdout)
        self.assertIn("PASS: 2 cells added, moved or resized", result.stdout)

    def test_resized_cell_counts(self):
        eco = [BASE[0], ("b", "sg13g2_nand2_2", 480, 0), ("d", "sg13g2_inv_1", 1440, 0)]
        result = self.run_check(BASE, eco, 1)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL: 2 cells added, moved or resized", result.stdout)

    def test_moved_and_resized_cell_counts_once(self):
        eco = [BASE[0], ("b", "sg13g2_nand2_2", 960, 3780), BASE[2]]
        result = self.run_check(BASE, eco, 1)
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("PASS: 1 cells added, moved or resized", result.stdout)

    def test_fails_above_limit(self):
        eco = [("a", "sg13g2_inv_1", 480, 3780), BASE[1], BASE[2], ("d", "sg13g2_inv_1", 1440, 0)]
        result = self.run_check(BASE, eco, 1)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("added 1, moved 1", result.stdout)

    def test_fixed_masters_in_place(self):
        base = BASE + [("ram", "RM_IHPSG13_1P_512x64_c2_bm_bist", 48000, 0)]
        eco = [BASE[0], ("b", "sg13g2_nand2_2", 480, 0), BASE[2], base[-1]]
        result = self.run_check(base, eco, 5, "--fixed", "RM_IHPSG13_.*")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("fixed masters: 1 cells in their places", result.stdout)

    def test_fails_on_moved_fixed_master(self):
        base = BASE + [("ram", "RM_IHPSG13_1P_512x64_c2_bm_bist", 48000, 0)]
        eco = BASE + [("ram", "RM_IHPSG13_1P_512x64_c2_bm_bist", 48000, 3780)]
        result = self.run_check(base, eco, 5, "--fixed", "RM_IHPSG13_.*")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("FAIL: 1 cells of the fixed masters changed: ram", result.stdout)

    def test_fails_on_removed_fixed_master(self):
        base = BASE + [("ram", "RM_IHPSG13_1P_512x64_c2_bm_bist", 48000, 0)]
        result = self.run_check(base, BASE, 5, "--fixed", "RM_IHPSG13_.*")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("cells of the fixed masters changed", result.stdout)

    def test_fails_when_no_fixed_master_exists(self):
        result = self.run_check(BASE, BASE, 5, "--fixed", "RM_IHPSG13_.*")
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn("no cell of the base matches", result.stdout)

    def test_fails_on_unplaced_cell(self):
        with tempfile.TemporaryDirectory() as folder:
            base = os.path.join(folder, "base.def")
            eco = os.path.join(folder, "eco.def")
            with open(base, "w") as channel:
                channel.write(layout(BASE))
            with open(eco, "w") as channel:
                channel.write(layout(BASE).replace("+ PLACED ( 0 0 ) N", "+ UNPLACED"))
            result = subprocess.run([sys.executable, CHECK, base, eco], capture_output=True, text=True)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("not placed", result.stderr)


if __name__ == "__main__":
    unittest.main()

#!/usr/bin/env python3
# ============================================================================
# test_mask_compare.py    Mask comparison on small generated GDS layouts
# ============================================================================

import os
import subprocess
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "mask_compare.py")
PYTHON_EXE = os.environ.get("PYTHON_EXE", "/opt/eda/bin/python3")

# Run by the klayout Python, which has no pytest: a block of 3 x 2 cells
# with Activ, GatPoly, pSD and Metal1, a Metal2 strap and one label.
LAYOUTS = r'''
import sys
import klayout.db as db


def write(path, top="talca_ve", metal2=(), activ=(), psd=True):
    layout = db.Layout()
    layout.dbu = 0.001
    block = layout.create_cell(top)
    cell = layout.create_cell("inv")
    cell.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1000, 500))
    cell.shapes(layout.layer(5, 0)).insert(db.Box(400, -200, 600, 700))
    cell.shapes(layout.layer(8, 0)).insert(db.Box(0, 0, 1000, 160))
    if psd:
        cell.shapes(layout.layer(14, 0)).insert(db.Box(-100, -100, 1100, 600))
    block.insert(db.CellInstArray(cell.cell_index(), db.Trans(),
                                  db.Vector(2000, 0), db.Vector(0, 2000), 3, 2))
    strap = block.shapes(layout.layer(10, 0))
    strap.insert(db.Box(0, 900, 6000, 1100))
    block.shapes(layout.layer(10, 25)).insert(db.Text("vdd", db.Trans(100, 1000)))
    for box in metal2:
        strap.insert(db.Box(*box))
    for box in activ:
        block.shapes(layout.layer(1, 0)).insert(db.Box(*box))
    layout.write(path)


folder = sys.argv[1]
write(folder + "/base.gds")
write(folder + "/same.gds")
write(folder + "/metal2.gds", metal2=[(0, 3000, 6000, 3200)])
write(folder + "/activ.gds", activ=[(5000, 3000, 5200, 3500)])
write(folder + "/no_psd.gds", psd=False)
write(folder + "/other_top.gds", top="blk")
'''


class MaskCompareTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.TemporaryDirectory()
        try:
            build = subprocess.run([PYTHON_EXE, "-c", LAYOUTS, cls.folder.name],
                                   capture_output=True, text=True, timeout=120)
            cls.build = (build.returncode, build.stdout + build.stderr)
        except OSError as err:
            cls.build = (-1, f"{PYTHON_EXE}: {err}")

    @classmethod
    def tearDownClass(cls):
        cls.folder.cleanup()

    def run_check(self, other, *extra):
        self.assertEqual(self.build[0], 0, f"layouts were not built: {self.build[1]}")
        path = os.path.join(self.folder.name, other)
        run = subprocess.run([PYTHON_EXE, CHECK, "--base", os.path.join(self.folder.name, "base.gds"),
                              "--other", path, "--top", "talca_ve", "--threads", "2", *extra],
                             capture_output=True, text=True, timeout=300)
        return run.returncode, run.stdout + run.stderr

    def test_identical_layouts_pass(self):
        rc, out = self.run_check("same.gds")
        self.assertEqual(rc, 0, out)
        self.assertIn("layers compared: 6, differing: 0", out)
        self.assertIn("PASS every front-end layer is identical", out)

    def test_metal2_change_passes_and_is_listed(self):
        rc, out = self.run_check("metal2.gds", "--tile", "2")
        self.assertEqual(rc, 0, out)
        self.assertIn("differing layers: Metal2.drawing (10/0)\n", out)
        self.assertRegex(out, r"Metal2.drawing +10/0 +1 +2 +1.2000  DIFFERS")
        self.assertRegex(out, r"Activ.drawing +1/0 +6 +6 +0.0000  IDENTICAL  front-end")

    def test_activ_change_fails(self):
        rc, out = self.run_check("activ.gds", "--tile", "2")
        self.assertEqual(rc, 1, out)
        self.assertIn("FAIL 1 front-end or unnamed layers differ: Activ.drawing (1/0)", out)

    def test_front_end_layer_in_one_file_only_fails(self):
        rc, out = self.run_check("no_psd.gds")
        self.assertEqual(rc, 1, out)
        self.assertRegex(out, r"pSD.drawing +14/0 +6 +0 .* DIFFERS +front-end, only in base")

    def test_missing_top_cell_exits_2(self):
        rc, out = self.run_check("other_top.gds")
        self.assertEqual(rc, 2, out)
        self.assertIn("no cell talca_ve (top cells: blk)", out)


if __name__ == "__main__":
    unittest.main()

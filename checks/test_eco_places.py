#!/usr/bin/env python3
# ============================================================================
# test_eco_places.py    ECO cells by window on small layouts
# ============================================================================

import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "eco_places.py")

LEF = """VERSION 5.8 ;
SITE CoreSite
  CLASS CORE ;
  SIZE 0.48 BY 2.0 ;
END CoreSite
MACRO sg13g2_inv_1
  CLASS CORE ;
  SIZE 1.0 BY 2.0 ;
  PIN A
  END A
END sg13g2_inv_1
MACRO sg13g2_nand2_1
  CLASS CORE ;
  SIZE 2.0 BY 2.0 ;
END sg13g2_nand2_1
MACRO sg13g2_nand2_2
  CLASS CORE ;
  SIZE 3.0 BY 2.0 ;
END sg13g2_nand2_2
MACRO sg13g2_fill_1
  CLASS CORE SPACER ;
  SIZE 1.0 BY 2.0 ;
END sg13g2_fill_1
MACRO sg13g2_decap_4
  CLASS CORE SPACER ;
  SIZE 2.0 BY 2.0 ;
END sg13g2_decap_4
MACRO RM_TEST
  CLASS BLOCK ;
  SIZE 4.0 BY 4.0 ;
END RM_TEST
END LIBRARY
"""

BASE = [("a", "sg13g2_inv_1", 1000, 1000), ("b", "sg13g2_nand2_1", 2000, 1000),
        ("c", "sg13g2_inv_1", 12000, 1000), ("d", "sg13g2_nand2_1", 12000, 3000),
        ("e", "sg13g2_inv_1", 5000, 15000), ("f", "sg13g2_fill_1", 3000, 1000),
        ("k", "sg13g2_decap_4", 4000, 1000), ("ram", "RM_TEST", 1000, 5000)]
ECO = [BASE[0], ("b", "sg13g2_nand2_2", 2000, 1000), BASE[2], ("e", "sg13g2_inv_1", 14000, 1000),
       BASE[5], BASE[6], BASE[7], ("g", "sg13g2_inv_1", 15000, 15000), ("h", "sg13g2_nand2_1", 6000, 6000)]
CHANGES = ["added\tg\tsg13g2_inv_1", "added\th\tsg13g2_nand2_1", "moved\te\tsg13g2_inv_1",
           "resized\tb\tsg13g2_nand2_2", "removed\td\tsg13g2_nand2_1"]


def layout(components, declared=None):
    lines = ["VERSION 5.8 ;", "DESIGN talca_ve ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 20000 20000 ) ;",
             "REGIONS 1 ;", "    - damping ( 10000 0 ) ( 20000 10000 ) + TYPE FENCE ;", "END REGIONS",
             f"COMPONENTS {len(components) if declared is None else declared} ;"]
    for name, master, x, y in components:
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    return "\n".join(lines) + "\n"


class EcoPlacesTest(unittest.TestCase):

    def run_check(self, *windows, base=None, eco=None, changes=None, lef=LEF, paths=None):
        with tempfile.TemporaryDirectory() as folder:
            files = {"base.def": base or layout(BASE), "eco.def": eco or layout(ECO),
                     "changes.txt": "\n".join(changes or CHANGES) + "\n", "cells.lef": lef}
            for name, text in files.items():
                with open(os.path.join(folder, name), "w") as channel:
                    channel.write(text)
            named = {key: os.path.join(folder, name) for key, name in
                     (("base", "base.def"), ("eco", "eco.def"), ("changes", "changes.txt"), ("lef", "cells.lef"))}
            named.update(paths or {})
            command = [sys.executable, CHECK, "--base", named["base"], "--eco", named["eco"],
                       "--changes", named["changes"], "--lef", named["lef"], *windows]
            return subprocess.run(command, capture_output=True, text=True)

    def rows(self, output):
        table = {}
        for line in output.splitlines():
            fields = line.split()
            if len(fields) == 9 and fields[0] != "Window":
                table[fields[0]] = fields[2:]
        return table

    def test_counts_and_density(self):
        result = self.run_check("--window", "west=0,0,10,10", "--region", "damping")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        table = self.rows(result.stdout)
        self.assertEqual(table["west"], ["1", "0", "0", "1", "0", "6.00", "12.00"])
        self.assertEqual(table["damping"], ["0", "1", "0", "0", "1", "6.00", "4.00"])
        self.assertEqual(table["elsewhere"], ["1", "0", "1", "0", "0", "-", "-"])
        self.assertIn("Changed cells outside every window: 2", result.stdout)
        listing = [line.split() for line in result.stdout.splitlines()]
        self.assertIn(["added", "g", "sg13g2_inv_1", "15.00", "15.00"], listing)
        self.assertIn(["moved", "from", "e", "sg13g2_inv_1", "5.00", "15.00"], listing)

    def test_first_window_wins(self):
        result = self.run_check("--window", "west=0,0,10,10", "--window", "all=0,0,20,20",
                                "--region", "damping")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        table = self.rows(result.stdout)
        self.assertEqual(table["all"], ["1", "1", "1", "0", "1", "3.50", "4.50"])
        self.assertEqual(table["damping"][:5], ["0"] * 5)
        self.assertEqual(table["damping"][5:], ["6.00", "4.00"])
        self.assertEqual(table["elsewhere"], ["0", "0", "0", "0", "0", "-", "-"])
        self.assertIn("Changed cells outside every window: 0", result.stdout)

    def test_upper_edge_is_outside(self):
        result = self.run_check("--window", "low=0,0,20,1", "--window", "high=0,1,20,20")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        table = self.rows(result.stdout)
        self.assertEqual(table["low"][:5], ["0"] * 5)
        self.assertEqual(table["high"][:5], ["2", "1", "1", "1", "1"])

    def assertFails(self, result, message):
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertIn(message, result.stderr)

    def test_fails_on_missing_file(self):
        result = self.run_check("--window", "west=0,0,10,10", paths={"changes": "/nonexistent/changes.txt"})
        self.assertFails(result, "cannot read /nonexistent/changes.txt")

    def test_fails_on_component_count(self):
        result = self.run_check("--window", "west=0,0,10,10", eco=layout(ECO, declared=len(ECO) + 1))
        self.assertFails(result, "9 components read, 10 declared")

    def test_fails_without_components(self):
        text = layout(BASE).replace("COMPONENTS", "BLOCKAGES")
        result = self.run_check("--window", "west=0,0,10,10", base=text)
        self.assertFails(result, "no COMPONENTS section")

    def test_fails_on_master_without_size(self):
        result = self.run_check("--window", "west=0,0,10,10", lef=LEF.replace("  SIZE 3.0 BY 2.0 ;\n", ""))
        self.assertFails(result, "master sg13g2_nand2_2 of b has no SIZE")

    def test_fails_on_unparsed_change(self):
        result = self.run_check("--window", "west=0,0,10,10", changes=CHANGES + ["added h"])
        self.assertFails(result, "changes.txt:6: cannot parse")
        result = self.run_check("--window", "west=0,0,10,10", changes=CHANGES + ["shifted\th\tsg13g2_nand2_1"])
        self.assertFails(result, "changes.txt:6: cannot parse")

    def test_fails_on_cell_in_wrong_layout(self):
        result = self.run_check("--window", "west=0,0,10,10", changes=CHANGES + ["removed\tg\tsg13g2_inv_1"])
        self.assertFails(result, "removed cell g is not in")
        result = self.run_check("--window", "west=0,0,10,10", changes=CHANGES + ["added\td\tsg13g2_nand2_1"])
        self.assertFails(result, "added cell d is not in")

    def test_fails_on_empty_window(self):
        result = self.run_check("--window", "flat=0,5,10,5")
        self.assertFails(result, "window flat has no area")

    def test_fails_on_window_outside_die(self):
        result = self.run_check("--window", "east=15,0,25,10")
        self.assertFails(result, "window east is not inside the die")

    def test_fails_on_unknown_region(self):
        result = self.run_check("--region", "ladder")
        self.assertFails(result, "region ladder is not in")

    def test_fails_without_window(self):
        result = self.run_check()
        self.assertFails(result, "no window given")

    def test_fails_on_malformed_window(self):
        result = self.run_check("--window", "west=0,0,10")
        self.assertFails(result, "is not NAME=X0,Y0,X1,Y1")


if __name__ == "__main__":
    unittest.main()

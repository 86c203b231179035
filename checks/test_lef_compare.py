#!/usr/bin/env python3
# ============================================================================
# test_lef_compare.py    Abstract comparison on small equal and changed LEFs
# ============================================================================

import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "lef_compare.py")

PIN_A = """  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.0559 LAYER Metal2 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA {gate} LAYER Metal2 ;
    PORT
      LAYER Metal2 ;
        RECT  {x} 0 {x2} 0.72 ;
    END
  END a
"""

PIN_Y = """  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.7086 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 10.1 0.72 10.3 ;
    END
  END y
"""


def abstract(width="40.32", x="12.62", gate="0.1092", pin_y=True, extra_obs=""):
    x2 = f"{float(x) + 0.2:.2f}"
    return f"""VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO blk
  FOREIGN blk 0 0 ;
  CLASS BLOCK ;
  SIZE {width} BY 20.16 ;
{PIN_A.format(x=x, x2=x2, gate=gate)}{PIN_Y if pin_y else ""}  OBS
    LAYER Metal1 ;
     RECT  0 0 {width} 20.16 ;
    LAYER Metal2 ;
     RECT  0 0 {width} 20.16 ;{extra_obs}
  END
END blk
END LIBRARY
"""


class LefCompareTest(unittest.TestCase):
    def run_check(self, base, other, *options):
        with tempfile.TemporaryDirectory() as tmp:
            paths = []
            for name, content in (("base.lef", base), ("other.lef", other)):
                paths.append(os.path.join(tmp, name))
                with open(paths[-1], "w") as f:
                    f.write(content)
            run = subprocess.run([sys.executable, CHECK, "--base", paths[0], "--other", paths[1],
                                  "--name", "grade", *options], capture_output=True, text=True)
        return run.returncode, run.stdout + run.stderr

    def assert_fails(self, other, item):
        rc, out = self.run_check(abstract(), other)
        self.assertEqual(rc, 1, out)
        self.assertIn(f"DIFF {item}", out)
        self.assertIn("VERDICT FAIL: 1 differences", out)

    def test_equal_abstracts_pass(self):
        rc, out = self.run_check(abstract(), abstract())
        self.assertEqual(rc, 0, out)
        self.assertIn("PASS pins: 2 in both", out)
        self.assertIn("PASS obstruction Metal2: base 1, other 1 shapes", out)
        self.assertEqual(out.strip().splitlines()[-1], "VERDICT PASS")

    def test_moved_pin_shape_fails(self):
        self.assert_fails(abstract(x="13.10"), "pin a shapes")

    def test_missing_pin_fails(self):
        rc, out = self.run_check(abstract(), abstract(pin_y=False))
        self.assertEqual(rc, 1, out)
        self.assertIn("DIFF pins: 1 in both, 1 only in base (y)", out)

    def test_changed_size_fails(self):
        rc, out = self.run_check(abstract(), abstract(width="40.80"))
        self.assertEqual(rc, 1, out)
        self.assertIn("DIFF size: base 40.32 BY 20.16, other 40.8 BY 20.16", out)

    def test_extra_obstruction_fails(self):
        self.assert_fails(abstract(extra_obs="\n     RECT  50 0 51 1 ;"),
                          "obstruction Metal2: base 1, other 2 shapes, 0 only in base, 1 only in other")

    def test_changed_antenna_area_is_noted(self):
        rc, out = self.run_check(abstract(), abstract(gate="0.2262"))
        self.assertEqual(rc, 0, out)
        self.assertIn("NOTE pin a antenna: ANTENNAGATEAREA LAYER Metal2 OXIDE1 base 0.1092, other 0.2262", out)
        self.assertIn("NOTE antenna figures differ on 1 pins", out)

    def test_changed_antenna_area_with_moved_shape_fails(self):
        rc, out = self.run_check(abstract(), abstract(gate="0.2262", x="13.10"))
        self.assertEqual(rc, 1, out)
        self.assertIn("VERDICT FAIL: 1 differences", out)

    def test_garbled_file_exits_2(self):
        garbled = abstract().replace("USE SIGNAL ;\n    ANTENNAPARTIALMETALAREA",
                                     "USE SIGNAL ;\n    SPARE 1 ;\n    ANTENNAPARTIALMETALAREA")
        rc, out = self.run_check(abstract(), garbled)
        self.assertEqual(rc, 2, out)
        self.assertIn("unknown statement 'SPARE' in pin a", out)
        rc, out = self.run_check(abstract(), abstract()[:400])
        self.assertEqual(rc, 2, out)
        self.assertIn("unexpected end of file", out)

    def test_wider_abstract_keeps_pin_order(self):
        rc, out = self.run_check(abstract(), abstract(width="60.00", x="22.62"), "--pin-order-only")
        self.assertEqual(rc, 0, out)
        self.assertIn("PASS south edge: 1 pins in the base's order", out)
        self.assertIn("PASS west edge: 1 pins in the base's order", out)

    def test_pin_on_other_edge_fails_order(self):
        moved = abstract(width="60.00").replace("RECT  12.62 0 12.82 0.72", "RECT  12.62 19.44 12.82 20.16")
        rc, out = self.run_check(abstract(), moved, "--pin-order-only")
        self.assertEqual(rc, 1, out)
        self.assertIn("DIFF south edge: base 1, other 0 pins", out)
        self.assertIn("DIFF north edge: base 0, other 1 pins", out)

    def test_other_height_fails_order(self):
        taller = abstract().replace("SIZE 40.32 BY 20.16", "SIZE 40.32 BY 24.00")
        rc, out = self.run_check(abstract(), taller, "--pin-order-only")
        self.assertEqual(rc, 1, out)
        self.assertIn("DIFF height: base 20.16, other 24 um", out)


if __name__ == "__main__":
    unittest.main()

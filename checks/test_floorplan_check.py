#!/usr/bin/env python3
# ============================================================================
# test_floorplan_check.py    Floorplan check on good and broken layouts
# ============================================================================

import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "floorplan_check.py")
SETTINGS = os.path.join(HERE, "..", "flow", "settings.tcl")
SRAM = "RM_IHPSG13_1P_512x64_c2_bm_bist"

LEF = """
SITE CoreSite
  SIZE 1 BY 4 ;
END CoreSite
MACRO %s
  SIZE 40 BY 10 ;
END %s
MACRO sg13g2_sdfrbpq_1
  SIZE 10 BY 4 ;
END sg13g2_sdfrbpq_1
MACRO sg13g2_dfrbpq_1
  SIZE 8 BY 4 ;
END sg13g2_dfrbpq_1
MACRO sg13g2_buf_1
  SIZE 2 BY 4 ;
END sg13g2_buf_1
MACRO sg13g2_nand2_1
  SIZE 100 BY 4 ;
END sg13g2_nand2_1
""" % (SRAM, SRAM)

SETTINGS_TEXT = """
set core_aspect       3.0
set sram_master       %s
set set_a_orientation R90
set set_b_orientation MXR90
set macro_halo        5.0
set north_ports       {smp_*}
set min_signal_layer  Metal2
set max_signal_layer  %s
set scan_chain_count  2
set scan_pclk_chain   1
set synchronizer_flops {*sync*stage1*}
"""


def layout(sram_b="FW", smp_location=(200, 110), extra_component=None, logic_count=39,
           scan_out_connected=True, last_flop="f3"):
    """A 300 x 100 um core holding two upright SRAMs, six scan flops on two
    chains and filler logic, written as DEF."""
    components = [
        ("sram_a", SRAM, "FIXED", 20, 40, "W"),
        ("sram_b", SRAM, "FIXED", 60, 40, sram_b),
        ("b0", "sg13g2_buf_1", "PLACED", 250, 10, "N"),
    ]
    clk_flops = ["f0", "f1", "f2", "f3"]
    if last_flop != "f3":
        clk_flops[-1] = last_flop
    for i, name in enumerate(clk_flops):
        components.append((name, "sg13g2_sdfrbpq_1", "PLACED", 20 + 12 * i, 10, "N"))
    for i, name in enumerate(["p0", "p1"]):
        components.append((name, "sg13g2_sdfrbpq_1", "PLACED", 80 + 12 * i, 10, "N"))
    for i in range(logic_count):
        components.append(("g%d" % i, "sg13g2_nand2_1", "PLACED", 110 + 100 * (i % 2), 14 + 4 * (i // 2), "N"))
    if extra_component:
        components.append(extra_component)

    pins = [
        ("smp_i", "smp_i", smp_location),
        ("res_valid", "res_valid", (150, 0)),
        ("clk", "clk", (160, 0)),
        ("pclk", "pclk", (170, 0)),
        ("scan_in[0]", "scan_in[0]", (180, 0)),
        ("scan_in[1]", "scan_in[1]", (182, 0)),
        ("scan_out[0]", "scan_out[0]", (184, 0)),
        ("scan_out[1]", "scan_out[1]", (186, 0)),
    ]

    nets = [
        ("clk", [("PIN", "clk")] + [(f, "CLK") for f in clk_flops]),
        ("pclk", [("PIN", "pclk"), ("p0", "CLK"), ("p1", "CLK")]),
        ("scan_in[0]", [("PIN", "scan_in[0]"), (clk_flops[0], "SCD")]),
        ("scan_in[1]", [("PIN", "scan_in[1]"), ("p0", "SCD")]),
        ("p0_q", [("p0", "Q"), ("p1", "SCD")]),
        ("p1_q", [("p1", "Q"), ("PIN", "scan_out[1]")]),
        ("last_q", [(clk_flops[3], "Q"), ("b0", "A")]),
        ("scan_out[0]", [("b0", "X")] + ([("PIN", "scan_out[0]")] if scan_out_connected else [])),
    ]
    for i in range(3):
        nets.append(("q%d" % i, [(clk_flops[i], "Q"), (clk_flops[i + 1], "SCD")]))

    lines = ["VERSION 5.8 ;", "DESIGN talca_ve ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 320000 110000 ) ;"]
    for row in range(25):
        lines.append("ROW ROW_%d CoreSite 10000 %d N DO 300 BY 1 STEP 1000 0 ;" % (row, 10000 + 4000 * row))
    lines.append("COMPONENTS %d ;" % len(components))
    for name, master, status, x, y, orientation in components:
        lines.append("    - %s %s + %s ( %d %d ) %s ;" % (name, master, status, x * 1000, y * 1000, orientation))
    lines.append("END COMPONENTS")
    lines.append("PINS %d ;" % len(pins))
    for name, net, (x, y) in pins:
        lines.append("    - %s + NET %s + DIRECTION INPUT + USE SIGNAL" % (name, net))
        lines.append("      + PORT + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( %d %d ) N ;" % (x * 1000, y * 1000))
    lines.append("END PINS")
    lines.append("NETS %d ;" % len(nets))
    for name, connections in nets:
        lines.append("    - %s %s + USE SIGNAL ;" % (name, " ".join("( %s %s )" % c for c in connections)))
    lines.append("END NETS")
    lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


class FloorplanCheckTest(unittest.TestCase):

    def run_check(self, def_text, top_layer="Metal5", grade_text=None, base_text=None, outline_text=None,
                  max_die_area=None, band=None):
        with tempfile.TemporaryDirectory() as folder:
            def_path = os.path.join(folder, "place.def")
            lef_path = os.path.join(folder, "cells.lef")
            settings_path = os.path.join(folder, "settings.tcl")
            with open(def_path, "w") as handle:
                handle.write(def_text)
            with open(lef_path, "w") as handle:
                handle.write(LEF)
            with open(settings_path, "w") as handle:
                handle.write(SETTINGS_TEXT % (SRAM, top_layer))
            command = [sys.executable, CHECK, "--def", def_path, "--settings", settings_path, "--lef", lef_path]
            if grade_text is not None:
                grade_path = os.path.join(folder, "settings_grade.tcl")
                with open(grade_path, "w") as handle:
                    handle.write(grade_text)
                command += ["--grade-settings", grade_path]
            if base_text is not None:
                base_path = os.path.join(folder, "base.def")
                with open(base_path, "w") as handle:
                    handle.write(base_text)
                command += ["--base-def", base_path]
            if outline_text is not None:
                outline_path = os.path.join(folder, "outline.def")
                with open(outline_path, "w") as handle:
                    handle.write(outline_text)
                command += ["--base-outline", outline_path]
            if max_die_area is not None:
                command += ["--max-die-area", str(max_die_area)]
            if band is not None:
                command += ["--utilization-band"] + [str(value) for value in band]
            result = subprocess.run(command, capture_output=True, text=True)
        return result.returncode, result.stdout

    def assert_fails(self, def_text, fault, top_layer="Metal5"):
        code, output = self.run_check(def_text, top_layer)
        self.assertEqual(code, 1, output)
        self.assertIn(fault, output)

    def test_good_layout_passes(self):
        code, output = self.run_check(layout())
        self.assertEqual(code, 0, output)
        self.assertIn("scan_chains      2 of 2", output)

    def test_flat_sram_fails(self):
        self.assert_fails(layout(sram_b="N"), "SRAM sram_b stands N")

    def test_pin_on_short_edge_fails(self):
        self.assert_fails(layout(smp_location=(0, 50)), "pin smp_i is on the west edge")

    def test_sample_pin_on_south_edge_fails(self):
        self.assert_fails(layout(smp_location=(200, 0)), "pin smp_i is on the south edge, not the north")

    def test_cell_in_halo_fails(self):
        intruder = ("intruder", "sg13g2_buf_1", "PLACED", 32, 50, "N")
        self.assert_fails(layout(extra_component=intruder), "cell intruder lies in the halo of sram_a")

    def test_broken_chain_fails(self):
        self.assert_fails(layout(scan_out_connected=False), "1 scan chains are complete, not 2")

    def test_plain_flop_fails(self):
        plain = ("plain", "sg13g2_dfrbpq_1", "PLACED", 250, 20, "N")
        self.assert_fails(layout(extra_component=plain), "flop plain is no scan flop")

    def test_chain_ending_on_synchronizer_fails(self):
        self.assert_fails(layout(last_flop="u_sync.stage1_q"), "chain 0 ends on synchronizer flop u_sync.stage1_q")

    def test_low_utilization_fails(self):
        self.assert_fails(layout(logic_count=20), "utilization")

    def test_top_layer_above_metal5_fails(self):
        self.assert_fails(layout(), "max_signal_layer is TopMetal1", top_layer="TopMetal1")

    def test_grade_settings_replace_base_values(self):
        code, output = self.run_check(layout(), grade_text="set core_size {280.0 100.0}\n")
        self.assertEqual(code, 0, output)
        code, output = self.run_check(layout(), grade_text="set max_signal_layer TopMetal1\n")
        self.assertEqual(code, 1, output)
        self.assertIn("max_signal_layer is TopMetal1", output)

    def test_base_sram_places_kept(self):
        code, output = self.run_check(layout(), base_text=layout(logic_count=4))
        self.assertEqual(code, 0, output)
        self.assertIn("srams_as_base    2 of 2", output)

    def test_moved_sram_fails(self):
        code, output = self.run_check(layout(), base_text=layout().replace("( 60000 40000 )", "( 64000 40000 )"))
        self.assertEqual(code, 1, output)
        self.assertIn("SRAM sram_b stands at", output)

    def test_project_settings_hold_every_key(self):
        sys.path.insert(0, HERE)
        import floorplan_check
        settings = floorplan_check.read_settings(SETTINGS)
        for key in ("core_aspect", "sram_master", "set_a_orientation", "set_b_orientation", "macro_halo",
                    "north_ports", "min_signal_layer", "max_signal_layer", "scan_chain_count",
                    "scan_pclk_chain", "synchronizer_flops"):
            self.assertIn(key, settings)
        self.assertEqual(settings["max_signal_layer"], "Metal5")

    def test_wider_outline_with_base_height_and_order_passes(self):
        base = layout().replace("( 320000 110000 )", "( 220000 110000 )")
        code, output = self.run_check(layout(), outline_text=base, max_die_area=40000)
        self.assertEqual(code, 0, output)
        self.assertIn("pin_order        as the base", output)

    def test_other_height_fails(self):
        base = layout().replace("( 320000 110000 )", "( 320000 120000 )")
        code, output = self.run_check(layout(), outline_text=base)
        self.assertEqual(code, 1, output)
        self.assertIn("die height 110.00 um is not the base's 120.00 um", output)

    def test_swapped_pins_fail(self):
        base = layout().replace("( 150000 0 )", "( 165000 0 )")
        code, output = self.run_check(layout(), outline_text=base)
        self.assertEqual(code, 1, output)
        self.assertIn("pins on the south edge differ from the base's in order", output)

    def test_die_above_area_fails(self):
        code, output = self.run_check(layout(), outline_text=layout(), max_die_area=30000)
        self.assertEqual(code, 1, output)
        self.assertIn("die area 35200 um2 is above 30000 um2", output)


    def test_utilization_band_of_a_denser_outline(self):
        code, output = self.run_check(layout(), band=(50, 70))
        self.assertEqual(code, 0, output)
        code, output = self.run_check(layout(), band=(63, 70))
        self.assertEqual(code, 1, output)
        self.assertIn("is outside 63% to 70%", output)

    def test_empty_utilization_band_fails(self):
        code, output = self.run_check(layout(), band=(70, 63))
        self.assertEqual(code, 2, output)
        self.assertIn("band 70 to 63 is empty", output)


if __name__ == "__main__":
    unittest.main()

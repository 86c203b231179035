#!/usr/bin/env python3
# ============================================================================
# test_area_report.py    Area report on good and broken layouts
# ============================================================================

import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
REPORT = os.path.join(HERE, "area_report.py")


def macro(name, width, height, pins, kind="CORE"):
    lines = [f"MACRO {name}", f"  CLASS {kind} ;", f"  SIZE {width} BY {height} ;"]
    for pin, direction in pins:
        lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    PORT", "      LAYER Metal1 ;",
                  "        RECT 0 0 0.1 0.1 ;", "    END", f"  END {pin}"]
    lines.append(f"END {name}")
    return "\n".join(lines)


LEF = "\n".join([
    "VERSION 5.7 ;",
    "PROPERTYDEFINITIONS",
    "  MACRO DesignType STRING ;",
    "END PROPERTYDEFINITIONS",
    "SITE CoreSite",
    "  CLASS CORE ;",
    "  SIZE 1 BY 4 ;",
    "END CoreSite",
    macro("RM_TEST_SRAM", 10, 40, [("CLK", "INPUT"), ("Q", "OUTPUT")], kind="BLOCK"),
    macro("sg13g2_nand2_1", 2, 4, [("A", "INPUT"), ("B", "INPUT"), ("Y", "OUTPUT")]),
    macro("sg13g2_buf_1", 2, 4, [("A", "INPUT"), ("X", "OUTPUT")]),
    macro("sg13g2_buf_8", 4, 4, [("A", "INPUT"), ("X", "OUTPUT")]),
    macro("sg13g2_inv_1", 1, 4, [("A", "INPUT"), ("Y", "OUTPUT")]),
    macro("sg13g2_dlygate4sd3_1", 4, 4, [("A", "INPUT"), ("X", "OUTPUT")]),
    macro("sg13g2_sdfrbpq_1", 10, 4, [("CLK", "INPUT"), ("D", "INPUT"), ("Q", "OUTPUT")]),
    macro("sg13g2_slgcp_1", 6, 4, [("CLK", "INPUT"), ("GATE", "INPUT"), ("GCLK", "OUTPUT")]),
    macro("sg13g2_tielo", 2, 4, [("L_LO", "OUTPUT")]),
    macro("sg13g2_antennanp", 1, 4, [("A", "INPUT")]),
    macro("sg13g2_fill_2", 2, 4, []),
    "END LIBRARY",
]) + "\n"

# Eight SRAMs of 10 x 40 um in four lanes, with the widest gap (65 to 135)
# as the centre column, on a 200 x 100 um die with full rows from 10 to 190.
SRAM_X = [10, 25, 40, 55, 135, 150, 165, 180]

CELLS = [
    ("clkbuf_0", "sg13g2_buf_8", 100, 10),
    ("sram_clock1", "sg13g2_buf_1", 50, 14),
    ("clkload0", "sg13g2_inv_1", 60, 14),
    ("n_split", "sg13g2_nand2_1", 120, 28),
    ("f0", "sg13g2_sdfrbpq_1", 80, 50),
    ("g0", "sg13g2_slgcp_1", 100, 50),
    ("n_lane", "sg13g2_nand2_1", 21, 40),
    ("rebuffer5", "sg13g2_buf_1", 50, 80),
    ("_100_", "sg13g2_buf_1", 60, 80),
    ("hold1", "sg13g2_dlygate4sd3_1", 70, 80),
    ("tie0", "sg13g2_tielo", 80, 80),
    ("ant0", "sg13g2_antennanp", 90, 80),
    ("FILLER_1", "sg13g2_fill_2", 100, 80),
    ("u_x.n\\[0\\]", "sg13g2_nand2_1", 66, 30),
] + [("n%d" % i, "sg13g2_nand2_1", 70 + 4 * i, 30) for i in range(9)]

NETS = [
    "    - clk ( PIN clk ) ( clkbuf_0 A ) + USE CLOCK ;",
    "    - clknet_0 ( clkbuf_0 X ) ( f0 CLK ) ( g0 CLK )",
    "      ( clkload0 A ) ( sram_clock1 A ) + USE CLOCK",
    "      + ROUTED Metal2 ( 100000 12000 ) ( * 52000 )",
    "      NEW Metal3 ( 80000 52000 ) ( 100000 * ) ;",
    "    - sram_clk ( sram_clock1 X ) " + " ".join("( sram%d CLK )" % i for i in range(8)) + " + USE CLOCK ;",
    "    - gated ( g0 GCLK ) + USE CLOCK ;",
    "    - n_1 ( n0 Y ) ( rebuffer5 A ) + USE SIGNAL ;",
    "    - n_2 ( rebuffer5 X ) ( _100_ A ) ( hold1 A ) + USE SIGNAL",
    "      + ROUTED Metal2 ( 50000 82000 ) ( 70000 * ) ;",
    "    - n_3 ( tie0 L_LO ) ( f0 D ) ( ant0 A ) + USE SIGNAL ;",
]

NETLIST = """// synthesized
module top(clk);
  input clk;
  wire n_1;
%s
  sg13g2_buf_1 _101_ (
    .A(n_1),
    .X(n_2)
  );
endmodule
"""


def netlist():
    cells = [(name.replace("\\", ""), master) for name, master, _, _ in CELLS
             if not name.startswith(("clk", "sram_clock", "rebuffer", "hold", "ant", "FILLER"))]
    cells += [("sram%d" % i, "RM_TEST_SRAM") for i in range(8)]
    lines = []
    for name, master in cells:
        escaped = "\\%s " % name if "[" in name else name
        lines.append("  %s %s (\n    .A(n_1)\n  );" % (master, escaped))
    return NETLIST % "\n".join(lines)


def layout(cells=CELLS, srams=True, end_design=True, component_count=None, extra_component_line=None,
           extra_net_line=None):
    components = [(name, master, "PLACED ( %d %d ) N" % (x * 1000, y * 1000)) for name, master, x, y in cells]
    if srams:
        components += [("sram%d" % i, "RM_TEST_SRAM", "FIXED ( %d 30000 ) N" % (x * 1000))
                       for i, x in enumerate(SRAM_X)]
    nets = NETS if srams else [line for line in NETS if "- sram_clk" not in line]

    lines = ["VERSION 5.8 ;", "DIVIDERCHAR \"/\" ;", "BUSBITCHARS \"[]\" ;", "DESIGN top ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 200000 100000 ) ;"]
    for row in range(20):
        lines.append("ROW ROW_%d CoreSite 10000 %d %s DO 180 BY 1 STEP 1000 0 ;"
                     % (row, 10000 + 4000 * row, "FS" if row % 2 else "N"))
    lines.append("TRACKS X 500 DO 400 STEP 500 LAYER Metal1 ;")
    lines.append("COMPONENTS %d ;" % (len(components) if component_count is None else component_count))
    for name, master, placement in components:
        lines.append("    - %s %s + SOURCE DIST + %s ;" % (name, master, placement))
    if extra_component_line:
        lines.append(extra_component_line)
    lines.append("END COMPONENTS")
    lines += ["PINS 1 ;", "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL",
              "      + PORT + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 100000 0 ) N ;", "END PINS"]
    lines.append("NETS %d ;" % sum(1 for line in nets if line.lstrip().startswith("- ")))
    lines += nets
    if extra_net_line:
        lines.insert(len(lines) - 1, extra_net_line)
    lines.append("END NETS")
    if end_design:
        lines.append("END DESIGN")
    return "\n".join(lines) + "\n"


class AreaReportTest(unittest.TestCase):

    def run_report(self, def_text, netlist_text=None, extra=()):
        with tempfile.TemporaryDirectory() as folder:
            def_path = os.path.join(folder, "final.def")
            lef_path = os.path.join(folder, "cells.lef")
            with open(def_path, "w") as handle:
                handle.write(def_text)
            with open(lef_path, "w") as handle:
                handle.write(LEF)
            command = [sys.executable, REPORT, def_path, "--lef", lef_path] + list(extra)
            if netlist_text is not None:
                netlist_path = os.path.join(folder, "synth.v")
                with open(netlist_path, "w") as handle:
                    handle.write(netlist_text)
                command += ["--netlist", netlist_path]
            result = subprocess.run(command, capture_output=True, text=True)
        return result.returncode, result.stdout + result.stderr

    def figures(self, output, label, section):
        """Numbers on the line of a label within the block that follows the
        first line holding section."""
        block = output[output.index(section):]
        for line in block.splitlines():
            if line.startswith(label + " ") and line[len(label):len(label) + 2] == "  ":
                return [word.replace(",", "") for word in line[len(label):].split()]
        self.fail("no line %r after %r in:\n%s" % (label, section, output))

    def assert_fails(self, def_text, message, netlist_text=None, extra=()):
        code, output = self.run_report(def_text, netlist_text, extra)
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL", output)
        self.assertIn(message, output)

    # Good layouts

    def test_kinds_with_netlist(self):
        code, output = self.run_report(layout(), netlist())
        self.assertEqual(code, 0, output)
        layout_block = "Layout "
        expected = {
            "other logic": ["12", "96.0"],
            "flops": ["1", "40.0"],
            "clock gates": ["1", "24.0"],
            "synthesis buffers": ["1", "8.0"],
            "repair buffers": ["1", "8.0"],
            "hold cells": ["1", "16.0"],
            "clock tree": ["3", "28.0"],
            "ties": ["1", "8.0"],
            "antenna diodes": ["1", "4.0"],
            "standard cells": ["22", "232.0"],
            "fill and decap": ["1", "8.0"],
            "SRAMs": ["8", "3200.0"],
        }
        for label, numbers in expected.items():
            self.assertEqual(self.figures(output, label, layout_block)[:2], numbers, label)
        self.assertIn("Clock tree from NETS: 3 cells, 2 of the 2 named clkbuf_* or clkload*.", output)

    def test_synthesized_netlist_kinds(self):
        code, output = self.run_report(layout(), netlist())
        self.assertEqual(code, 0, output)
        section = "Synthesized netlist"
        self.assertEqual(self.figures(output, "synthesis buffers", section)[:2], ["2", "16.0"])
        self.assertEqual(self.figures(output, "other logic", section)[:2], ["12", "96.0"])
        self.assertEqual(self.figures(output, "repair buffers", section)[:2], ["0", "0.0"])
        self.assertEqual(self.figures(output, "clock tree", section)[:2], ["0", "0.0"])
        self.assertEqual(self.figures(output, "synthesis buffers", "side by side"), ["16.0", "8.0"])

    def test_buffers_without_netlist(self):
        code, output = self.run_report(layout())
        self.assertEqual(code, 0, output)
        self.assertEqual(self.figures(output, "buffers and inverters", "Layout ")[:2], ["2", "16.0"])
        self.assertNotIn("synthesis buffers", output)
        self.assertEqual(self.figures(output, "clock tree", "Layout ")[:2], ["3", "28.0"])

    def test_region_densities(self):
        code, output = self.run_report(layout())
        self.assertEqual(code, 0, output)
        section = "Row density by region"
        expected = {
            "south band": ["0.00", "200.00", "0.00", "30.00", "3600.0", "32.0", "0.9"],
            "west strip": ["0.00", "10.00", "30.00", "70.00", "0.0", "0.0", "no", "rows"],
            "lane 0 channel": ["20.00", "25.00", "30.00", "70.00", "200.0", "8.0", "4.0"],
            "lane gap 0-1": ["35.00", "40.00", "30.00", "70.00", "200.0", "0.0", "0.0"],
            "lane 1 channel": ["50.00", "55.00", "30.00", "70.00", "200.0", "0.0", "0.0"],
            "centre column": ["65.00", "135.00", "30.00", "70.00", "2800.0", "148.0", "5.3"],
            "lane 2 channel": ["145.00", "150.00", "30.00", "70.00", "200.0", "0.0", "0.0"],
            "lane gap 2-3": ["160.00", "165.00", "30.00", "70.00", "200.0", "0.0", "0.0"],
            "lane 3 channel": ["175.00", "180.00", "30.00", "70.00", "200.0", "0.0", "0.0"],
            "east strip": ["190.00", "200.00", "30.00", "70.00", "0.0", "0.0", "no", "rows"],
            "north band": ["0.00", "200.00", "70.00", "100.00", "3600.0", "44.0", "1.2"],
            "all rows": ["11200.0", "232.0", "2.1"],
            "cells and fill": ["240.0", "2.1"],
        }
        for label, numbers in expected.items():
            self.assertEqual(self.figures(output, label, section), numbers, label)
        self.assertNotIn("outside regions", output)

    def test_cell_outside_regions_is_shown(self):
        cells = CELLS + [("n_on_sram", "sg13g2_nand2_1", 12, 40)]
        code, output = self.run_report(layout(cells=cells))
        self.assertEqual(code, 0, output)
        self.assertEqual(self.figures(output, "outside regions", "Row density by region"), ["0.0", "8.0"])

    def test_no_regions_needs_no_srams(self):
        code, output = self.run_report(layout(srams=False), extra=["--no-regions"])
        self.assertEqual(code, 0, output)
        self.assertNotIn("Row density", output)

    # Broken layouts

    def test_unknown_master_fails(self):
        cells = CELLS + [("stranger", "sg13g2_nope_1", 120, 80)]
        self.assert_fails(layout(cells=cells), "component stranger has master sg13g2_nope_1 with no LEF size")

    def test_missing_end_design_fails(self):
        self.assert_fails(layout(end_design=False), "no END DESIGN")

    def test_cut_inside_nets_fails(self):
        text = layout()
        self.assert_fails(text[:text.index("    - n_3")], "no END DESIGN")

    def test_unplaced_component_fails(self):
        self.assert_fails(layout(extra_component_line="    - loose sg13g2_buf_1 + SOURCE TIMING ;",
                                 component_count=len(CELLS) + 9), "component loose is not placed")
        self.assert_fails(layout(extra_component_line="    - loose sg13g2_buf_1 + UNPLACED ;",
                                 component_count=len(CELLS) + 9), "component loose is not placed")

    def test_no_srams_fails_when_regions_asked(self):
        self.assert_fails(layout(srams=False), "no SRAMs found")

    def test_unparsed_component_line_fails(self):
        self.assert_fails(layout(extra_component_line="    - odd sg13g2_buf_1 + PLACED 5 5 N ;",
                                 component_count=len(CELLS) + 9), "unparsed placement of odd")
        self.assert_fails(layout(extra_component_line="    stray words ;", component_count=len(CELLS) + 9),
                          "unparsed component statement")

    def test_unparsed_net_line_fails(self):
        self.assert_fails(layout(extra_net_line="      stray words"), "unparsed line in NETS")
        self.assert_fails(layout(extra_net_line="    - n_4 ( tie0 L_LO ) + SHAPE STRIPE ;"), "unparsed net keyword")

    def test_unparsed_header_line_fails(self):
        text = layout().replace("DESIGN top ;", "DESIGN top ;\nSTRAY statement ;")
        self.assert_fails(text, "unparsed line")

    def test_component_count_mismatch_fails(self):
        self.assert_fails(layout(component_count=5), "COMPONENTS declares 5 statements")

    def test_net_to_unknown_pin_fails(self):
        self.assert_fails(layout(extra_net_line="    - n_5 ( tie0 Z ) + USE SIGNAL ;"),
                          "connects pin Z, not on sg13g2_tielo")

    def test_bad_netlist_fails(self):
        self.assert_fails(layout(), "master sg13g2_nope_1 with no LEF size",
                          netlist_text=netlist().replace("sg13g2_buf_1 _101_", "sg13g2_nope_1 _101_"))
        self.assert_fails(layout(), "unparsed statement",
                          netlist_text=netlist().replace("wire n_1;", "wire n_1;\n  #5;"))

    def test_missing_def_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            lef_path = os.path.join(folder, "cells.lef")
            with open(lef_path, "w") as handle:
                handle.write(LEF)
            result = subprocess.run([sys.executable, REPORT, os.path.join(folder, "final.def"), "--lef", lef_path],
                                    capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("final.def is missing", result.stdout)

    def test_missing_lef_fails(self):
        result = subprocess.run([sys.executable, REPORT, "final.def", "--lef", "/nonexistent/cells.lef"],
                                capture_output=True, text=True)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("FAIL: LEF /nonexistent/cells.lef is missing", result.stdout)


if __name__ == "__main__":
    unittest.main()

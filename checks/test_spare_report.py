#!/usr/bin/env python3
# ============================================================================
# test_spare_report.py    Spare cell report on small layouts
# ============================================================================

import json
import os
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK = os.path.join(HERE, "spare_report.py")

MASTERS = {
    "sg13g2_inv_1": (["A"], ["Y"]),
    "sg13g2_nand2_1": (["A", "B"], ["Y"]),
    "sg13g2_buf_1": (["A"], ["X"]),
    "sg13g2_tielo": ([], ["L_LO"]),
    "sg13g2_sdfrbpq_1": (["CLK", "D", "RESET_B", "SCD", "SCE"], ["Q"]),
}


def library():
    lines = ["VERSION 5.8 ;", "PROPERTYDEFINITIONS", "  MACRO CatenaDesignType STRING ;",
             "END PROPERTYDEFINITIONS"]
    for master, (inputs, outputs) in MASTERS.items():
        lines += [f"MACRO {master}", "  CLASS CORE ;", "  SIZE 1.92 BY 3.78 ;"]
        for pin, direction in [(p, "INPUT") for p in inputs] + [(p, "OUTPUT") for p in outputs]:
            lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;",
                      "    PORT", "      LAYER Metal1 ;", "        RECT 0 0 0.2 0.2 ;", "    END", f"  END {pin}"]
        lines += ["  PIN VDD", "    DIRECTION INOUT ;", "    USE POWER ;", "  END VDD", f"END {master}"]
    return "\n".join(lines) + "\nEND LIBRARY\n"


def layout(components, nets):
    lines = ["VERSION 5.8 ;", "DESIGN talca_ve ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 400000 200000 ) ;",
             "REGIONS 1 ;", "    - damping ( 0 0 ) ( 100000 100000 ) + TYPE FENCE ;", "END REGIONS",
             f"COMPONENTS {len(components)} ;"]
    for name, (master, x, y) in components.items():
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;")
    lines += ["END COMPONENTS", f"NETS {len(nets)} ;"]
    for name, pins in nets.items():
        use = "CLOCK" if name.startswith("clknet") else "SIGNAL"
        text = " ".join(f"( {instance} {pin} )" for instance, pin in pins)
        lines.append(f"    - {name} {text} + USE {use}")
        lines.append("      + ROUTED Metal2 ( 1000 2000 ) ( * 3000 )")
        lines.append("      NEW Metal1 ( 1000 2000 ) Via1_XY ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def spare_base():
    components = {
        "u_clkbuf": ("sg13g2_buf_1", 300000, 10000),
        "u_core.data_q": ("sg13g2_sdfrbpq_1", 300000, 20000),
        "u_inv": ("sg13g2_inv_1", 300000, 30000),
        "u_buf": ("sg13g2_buf_1", 300000, 40000),
        "spare_damping_0_0": ("sg13g2_inv_1", 10000, 10000),
        "spare_damping_0_1": ("sg13g2_nand2_1", 12000, 10000),
        "spare_damping_0_2": ("sg13g2_sdfrbpq_1", 14000, 10000),
        "spare_damping_0_tie0": ("sg13g2_tielo", 16000, 10000),
        "spare_csr_0_0": ("sg13g2_inv_1", 200000, 10000),
        "spare_csr_0_1": ("sg13g2_inv_1", 202000, 10000),
        "spare_csr_0_tie0": ("sg13g2_tielo", 204000, 10000),
    }
    nets = {
        "clk": [("PIN", "clk"), ("u_clkbuf", "A")],
        "clknet_leaf_0_clk": [("u_clkbuf", "X"), ("u_core.data_q", "CLK"), ("spare_damping_0_2", "CLK")],
        "rst_n": [("PIN", "rst_n"), ("u_core.data_q", "RESET_B"), ("spare_damping_0_2", "RESET_B")],
        "scan_en": [("PIN", "scan_en"), ("u_core.data_q", "SCE"), ("spare_damping_0_2", "SCE")],
        "scan_in": [("PIN", "scan_in"), ("u_core.data_q", "SCD")],
        "din": [("PIN", "din"), ("u_core.data_q", "D")],
        "flop_q": [("u_core.data_q", "Q"), ("spare_damping_0_2", "SCD"), ("u_inv", "A")],
        "scan_out": [("spare_damping_0_2", "Q"), ("PIN", "scan_out")],
        "inv_y": [("u_inv", "Y"), ("u_buf", "A")],
        "dout": [("u_buf", "X"), ("PIN", "dout")],
        "spare_damping_0_tie0_net": [("spare_damping_0_tie0", "L_LO"), ("spare_damping_0_0", "A"),
                                     ("spare_damping_0_1", "A"), ("spare_damping_0_1", "B"),
                                     ("spare_damping_0_2", "D")],
        "spare_csr_0_tie0_net": [("spare_csr_0_tie0", "L_LO"), ("spare_csr_0_0", "A"), ("spare_csr_0_1", "A")],
    }
    return components, nets


def unit_base():
    lane = "g_lane\\[0\\].u_lane.u_gate"
    components = {
        "spare_spread_0_0": ("sg13g2_inv_1", 50000, 50000),
        "spare_spread_0_1": ("sg13g2_nand2_1", 52000, 50000),
        "spare_spread_0_tie0": ("sg13g2_tielo", 54000, 50000),
        "spare_spread_1_0": ("sg13g2_buf_1", 260000, 50000),
        "u_frontend.u_gate": ("sg13g2_inv_1", 60000, 50000),
        "u_frontend.u_keep": ("sg13g2_inv_1", 50000, 90000),
        lane: ("sg13g2_inv_1", 250000, 50000),
        "_100_": ("sg13g2_inv_1", 250000, 150000),
        "_101_": ("sg13g2_inv_1", 390000, 50000),
        "_102_": ("sg13g2_inv_1", 300000, 180000),
        "_104_": ("sg13g2_nand2_1", 150000, 50000),
        "_105_": ("sg13g2_nand2_1", 240000, 60000),
        "clkbuf_0_clk": ("sg13g2_buf_1", 350000, 100000),
    }
    nets = {
        "clk": [("PIN", "clk"), ("clkbuf_0_clk", "A")],
        "clknet_0_clk": [("clkbuf_0_clk", "X"), ("u_frontend.u_keep", "A")],
        "din": [("PIN", "din"), ("u_frontend.u_gate", "A")],
        "front_a": [("u_frontend.u_gate", "Y"), ("_104_", "A"), ("_105_", "A")],
        "front_b": [("u_frontend.u_keep", "Y"), ("_104_", "B")],
        "mixed": [("_104_", "Y"), (lane, "A")],
        "lane_y": [(lane, "Y"), ("_100_", "A"), ("_105_", "B")],
        "lane_z": [("_100_", "Y"), ("_101_", "A")],
        "used_a": [("_101_", "Y"), ("spare_spread_1_0", "A")],
        "dout": [("spare_spread_1_0", "X"), ("PIN", "dout")],
        "spare_spread_0_tie0_net": [("spare_spread_0_tie0", "L_LO"), ("spare_spread_0_0", "A"),
                                    ("spare_spread_0_1", "A"), ("spare_spread_0_1", "B")],
    }
    return components, nets


def move_pin(nets, pin, net):
    for pins in nets.values():
        if pin in pins:
            pins.remove(pin)
    if net is not None:
        nets.setdefault(net, []).append(pin)


def add_csr_inverters(components, nets, number):
    for index in range(2, number):
        name = f"spare_csr_0_{index}"
        components[name] = ("sg13g2_inv_1", 204000 + 2000 * index, 10000)
        nets["spare_csr_0_tie0_net"].append((name, "A"))


class SpareReportTest(unittest.TestCase):

    def run_check(self, components, nets, text=None, write_def=True):
        with tempfile.TemporaryDirectory() as folder:
            lef = os.path.join(folder, "cells.lef")
            definition = os.path.join(folder, "final.def")
            out = os.path.join(folder, "spares.txt")
            counts = os.path.join(folder, "spares.json")
            with open(lef, "w") as channel:
                channel.write(library())
            if write_def:
                with open(definition, "w") as channel:
                    channel.write(text if text is not None else layout(components, nets))
            run = subprocess.run([sys.executable, CHECK, "--def", definition, "--lef", lef,
                                  "--out", out, "--json", counts], capture_output=True, text=True)
            report = ""
            if os.path.exists(out):
                with open(out) as channel:
                    report = channel.read()
            data = None
            if os.path.exists(counts):
                with open(counts) as channel:
                    data = json.load(channel)
        return run.returncode, run.stdout + run.stderr, report, data

    def test_spare_base_passes(self):
        rc, out, report, data = self.run_check(*spare_base())
        self.assertEqual(rc, 0, out)
        self.assertEqual((data["spares"], data["tie_cells"], data["free"], data["used"], data["other_unused"]),
                         (5, 2, 5, 0, 0))
        self.assertEqual(data["free_by_type"]["sg13g2_inv_1"]["damping"], 1)
        self.assertEqual(data["free_by_type"]["sg13g2_inv_1"]["csr"], 2)
        self.assertEqual(data["free_by_type"]["sg13g2_sdfrbpq_1"]["total"], 1)
        self.assertEqual(data["tie_loads_most"], 4)
        self.assertTrue(report.startswith("# Generated by checks/spare_report.py from "))
        self.assertIn("Summary: 5 spares, 2 tie cells, 5 free, 0 used", report)

    def test_used_spares_are_counted_as_used(self):
        components, nets = spare_base()
        move_pin(nets, ("spare_csr_0_1", "A"), "inv_y")
        move_pin(nets, ("spare_csr_0_1", "Y"), "dout")
        move_pin(nets, ("u_buf", "X"), None)
        move_pin(nets, ("u_buf", "A"), "spare_csr_0_tie0_net")
        move_pin(nets, ("spare_damping_0_2", "D"), "din")
        rc, out, report, data = self.run_check(components, nets)
        self.assertEqual(rc, 0, out)
        self.assertEqual((data["free"], data["used"], data["other_unused"]), (3, 2, 1))
        self.assertEqual(data["used_by_type"]["sg13g2_inv_1"]["csr"], 1)
        self.assertEqual(data["used_by_type"]["sg13g2_sdfrbpq_1"]["damping"], 1)
        self.assertEqual(data["other_unused_by_type"], {"sg13g2_buf_1": 1})
        self.assertRegex(report, r"spare_csr_0_1 +sg13g2_inv_1 +202\.00 +10\.00 csr +used")

    def test_half_connected_spare_fails(self):
        components, nets = spare_base()
        move_pin(nets, ("spare_damping_0_1", "B"), "inv_y")
        move_pin(nets, ("spare_damping_0_1", "Y"), "dout")
        rc, out, report, data = self.run_check(components, nets)
        self.assertEqual(rc, 1, out)
        self.assertIn("spare_damping_0_1: neither free nor used, 1 of 2 inputs tied", out)

    def test_tied_spare_gate_driving_a_net_fails(self):
        components, nets = spare_base()
        move_pin(nets, ("spare_damping_0_1", "Y"), "dout")
        rc, out, _, _ = self.run_check(components, nets)
        self.assertEqual(rc, 1, out)
        self.assertIn("spare_damping_0_1: neither free nor used, 2 of 2 inputs tied", out)

    def test_tied_inverter_driving_a_constant_is_used(self):
        components, nets = spare_base()
        move_pin(nets, ("spare_csr_0_0", "Y"), "dout")
        rc, out, report, data = self.run_check(components, nets)
        self.assertEqual(rc, 0, out)
        self.assertEqual((data["free"], data["used"]), (4, 1))
        self.assertIn("spare_csr_0_0", [line.split()[0] for line in report.splitlines() if line.endswith(" used")])

    def test_tie_net_with_eight_loads_passes(self):
        components, nets = spare_base()
        add_csr_inverters(components, nets, 8)
        rc, out, _, data = self.run_check(components, nets)
        self.assertEqual(rc, 0, out)
        self.assertEqual(data["tie_loads_most"], 8)

    def test_tie_net_with_nine_loads_fails(self):
        components, nets = spare_base()
        add_csr_inverters(components, nets, 9)
        rc, out, _, _ = self.run_check(components, nets)
        self.assertEqual(rc, 1, out)
        self.assertIn("tie net spare_csr_0_tie0_net drives 9 loads, more than 8", out)

    def test_output_on_tie_net_fails(self):
        components, nets = spare_base()
        move_pin(nets, ("spare_csr_0_1", "A"), "inv_y")
        move_pin(nets, ("spare_csr_0_1", "Y"), "spare_csr_0_tie0_net")
        rc, out, _, _ = self.run_check(components, nets)
        self.assertEqual(rc, 1, out)
        self.assertIn("tie net spare_csr_0_tie0_net is also driven by spare_csr_0_1 Y", out)

    def test_no_spares_fails(self):
        components, nets = spare_base()
        components = {name: cell for name, cell in components.items() if not name.startswith("spare_")}
        nets = {name: [pin for pin in pins if not pin[0].startswith("spare_")]
                for name, pins in nets.items() if not name.startswith("spare_")}
        rc, out, _, data = self.run_check(components, nets)
        self.assertEqual(rc, 1, out)
        self.assertIn("no spare cell in the DEF", out)
        self.assertEqual(data["spares"], 0)

    def test_unclocked_spare_flop_fails(self):
        components, nets = spare_base()
        move_pin(nets, ("spare_damping_0_2", "CLK"), "rst_n")
        rc, out, _, _ = self.run_check(components, nets)
        self.assertEqual(rc, 1, out)
        self.assertIn("spare_damping_0_2: CLK is not on a clock net", out)

    def test_spare_flop_out_of_chain_fails(self):
        components, nets = spare_base()
        move_pin(nets, ("spare_damping_0_2", "SCD"), None)
        rc, out, _, _ = self.run_check(components, nets)
        self.assertEqual(rc, 1, out)
        self.assertIn("spare_damping_0_2: not in the scan chain, SCD is open", out)

    def test_damping_spare_outside_region_fails(self):
        components, nets = spare_base()
        components["spare_damping_0_0"] = ("sg13g2_inv_1", 150000, 10000)
        rc, out, _, _ = self.run_check(components, nets)
        self.assertEqual(rc, 1, out)
        self.assertIn("spare_damping_0_0: outside the damping region", out)

    def test_unparsed_component_fails(self):
        text = layout(*spare_base()).replace("- u_inv sg13g2_inv_1 + PLACED ( 300000 30000 ) N",
                                             "- u_inv sg13g2_inv_1 + PLACED 300000 30000 N")
        rc, out, report, _ = self.run_check(None, None, text)
        self.assertEqual(rc, 1, out)
        self.assertIn("unparsed COMPONENTS statement", out)
        self.assertEqual(report, "")

    def test_unparsed_net_fails(self):
        text = layout(*spare_base()).replace("( u_inv Y ) ( u_buf A )", "( u_inv Y ) ( u_buf A")
        rc, out, _, _ = self.run_check(None, None, text)
        self.assertEqual(rc, 1, out)
        self.assertIn("unparsed NETS statement", out)

    def test_truncated_def_fails(self):
        text = layout(*spare_base())
        rc, out, _, _ = self.run_check(None, None, text[:text.index("END NETS")])
        self.assertEqual(rc, 1, out)
        self.assertIn("no NETS section", out)

    def test_missing_def_fails(self):
        rc, out, report, _ = self.run_check(None, None, write_def=False)
        self.assertEqual(rc, 1, out)
        self.assertIn("No such file", out)
        self.assertEqual(report, "")

    # Unit distances

    def test_unit_distances(self):
        rc, out, report, data = self.run_check(*unit_base())
        self.assertEqual(rc, 0, out)
        self.assertEqual((data["free"], data["used"]), (2, 1))
        self.assertEqual(data["unit_cells"], {"named": 3, "assigned": 4, "without": 1, "clock": 1})

        front = data["units"]["u_frontend"]
        self.assertEqual((front["cells"], front["named"]), (3, 2))
        self.assertEqual(front["median_um"], {"sg13g2_buf_1": None, "sg13g2_inv_1": 40.0, "sg13g2_nand2_1": 42.0})
        self.assertEqual(front["largest_um"], {"sg13g2_buf_1": None, "sg13g2_inv_1": 100.0,
                                               "sg13g2_nand2_1": 98.0})
        self.assertEqual(front["beyond_pitch"], {"sg13g2_buf_1": 3, "sg13g2_inv_1": 0, "sg13g2_nand2_1": 0})

        lane = data["units"]["g_lane[0]"]
        self.assertEqual((lane["cells"], lane["named"]), (4, 1))
        self.assertEqual(lane["median_um"]["sg13g2_inv_1"], 250.0)
        self.assertEqual(lane["median_um"]["sg13g2_nand2_1"], 248.0)
        self.assertEqual(lane["largest_um"]["sg13g2_inv_1"], 340.0)
        self.assertEqual(lane["largest_um"]["sg13g2_nand2_1"], 338.0)
        self.assertEqual(lane["beyond_pitch"]["sg13g2_inv_1"], 4)

        self.assertEqual(data["units_median_beyond_pitch"],
                         {"u_frontend": ["sg13g2_buf_1"],
                          "g_lane[0]": ["sg13g2_buf_1", "sg13g2_inv_1", "sg13g2_nand2_1"]})
        self.assertIn("5. Distance from units to free spares", report)
        self.assertRegex(report, r"\nu_frontend +- +100 +98\n")
        self.assertRegex(report, r"\ng_lane\[0\] +- +250 +248\n")
        self.assertRegex(report, r"\nno unit +1\n")
        median_list = report.split("Units whose median lies farther than 150 um")[1]
        self.assertRegex(median_list, r"\nu_frontend +buf_1\n")
        self.assertRegex(median_list, r"\ng_lane\[0\] +every type\n")
        self.assertIn("from a free spare of every type: 1 of 2: g_lane[0]", out)

    def test_used_spare_is_no_target(self):
        components, nets = unit_base()
        components["spare_spread_1_0"] = ("sg13g2_inv_1", 260000, 50000)
        move_pin(nets, ("spare_spread_1_0", "X"), None)
        move_pin(nets, ("spare_spread_1_0", "Y"), "dout")
        rc, out, _, data = self.run_check(components, nets)
        self.assertEqual(rc, 0, out)
        self.assertEqual(data["used"], 1)
        self.assertEqual(data["units"]["g_lane[0]"]["median_um"]["sg13g2_inv_1"], 250.0)

        move_pin(nets, ("spare_spread_1_0", "A"), "spare_spread_0_tie0_net")
        move_pin(nets, ("spare_spread_1_0", "Y"), None)
        rc, out, _, data = self.run_check(components, nets)
        self.assertEqual(rc, 0, out)
        self.assertEqual(data["free"], 3)
        self.assertEqual(data["units"]["g_lane[0]"]["median_um"]["sg13g2_inv_1"], 70.0)
        self.assertEqual(data["units"]["g_lane[0]"]["largest_um"]["sg13g2_inv_1"], 130.0)

    def test_tied_vote_goes_to_nearest_unit(self):
        components, nets = unit_base()
        components["_105_"] = ("sg13g2_nand2_1", 70000, 60000)
        rc, out, _, data = self.run_check(components, nets)
        self.assertEqual(rc, 0, out)
        self.assertEqual(data["units"]["u_frontend"]["cells"], 4)
        self.assertEqual(data["units"]["g_lane[0]"]["cells"], 3)

    def test_no_unit_name_fails(self):
        components, nets = unit_base()
        for name in [name for name in components if "." in name]:
            flat = name.replace(".", "_")
            components[flat] = components.pop(name)
            for pins in nets.values():
                pins[:] = [(flat if instance == name else instance, pin) for instance, pin in pins]
        rc, out, _, _ = self.run_check(components, nets)
        self.assertEqual(rc, 1, out)
        self.assertIn("no cell carries a unit name", out)


if __name__ == "__main__":
    unittest.main()

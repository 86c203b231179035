#!/usr/bin/env python3
# ============================================================================
# test_spare_change.py    Spare cell change cutting and patching on small layouts
# ============================================================================

import itertools
import json
import os
import re
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(os.path.dirname(HERE), "flow", "spare_change.py")
REGISTER = "u_csr.ctrl_q$_DFFE_PP0P_"
SPARE_FLOP = "spare_csr_0_21"
ANCHORS = ["--anchor", r"csr=spare_csr_0_\d+", "--anchor", r"rom=spare_band_0_\d+"]
OUTPUT_PINS = {"Y", "X", "Q", "L_LO", "L_HI"}

# ----------------------------------------------------------------------------
# Liberty subset
# ----------------------------------------------------------------------------

CELLS = {
    "sg13g2_inv_1": ("Y", "!(A)", ["A"]),
    "sg13g2_nand2_1": ("Y", "!(A*B)", ["A", "B"]),
    "sg13g2_nor2_1": ("Y", "!(A+B)", ["A", "B"]),
    "sg13g2_a21oi_1": ("Y", "!((A1*A2)+B1)", ["A1", "A2", "B1"]),
    "sg13g2_xnor2_1": ("Y", "!(A^B)", ["A", "B"]),
    "sg13g2_buf_1": ("X", "A", ["A"]),
    "sg13g2_buf_2": ("X", "A", ["A"]),
    "sg13g2_tielo": ("L_LO", "0", []),
    "sg13g2_tiehi": ("L_HI", "1", []),
}


def liberty():
    lines = ["library (sg13g2_stdcell_slow_1p08V_125C) {", '  time_unit : "1ns";',
             "  capacitive_load_unit (1,pf);"]
    for name, (output, function, inputs) in CELLS.items():
        lines += [f"  cell ({name}) {{", "    area : 7.2576;"]
        if inputs:
            lines += ["    leakage_power () {", "      value : 49.0589;",
                      f'      when : "!{inputs[0]}";', "    }"]
        lines += [f"    pin ({output}) {{", '      direction : "output";', f'      function : "{function}";']
        for pin in inputs:
            lines += ["      timing () {", f'        related_pin : "{pin}";', "        timing_type : combinational;",
                      "        cell_rise (TIMING_DELAY_7x7ds1) {", '          values ("0.02, 0.08");',
                      "        }", "      }"]
        lines.append("    }")
        for pin in inputs:
            lines += [f"    pin ({pin}) {{", "      direction : input;", "      capacitance : 0.0029;", "    }"]
        lines.append("  }")
    lines += ["  cell (sg13g2_sdfrbpq_1) {", "    area : 48.9888;",
              "    pin (Q) {", "      direction : output;", '      function : "IQ";',
              "      timing () {", '        related_pin : "CLK";', "        timing_type : rising_edge;",
              "      }", "    }"]
    for pin in ("CLK", "D", "RESET_B", "SCD", "SCE"):
        lines += [f"    pin ({pin}) {{", "      direction : input;", "    }"]
    lines += ["    ff (IQ,IQN) {", '      clear : "!RESET_B";', '      clocked_on : "CLK";',
              '      next_state : "(SCE*SCD)+(!SCE*D)";', "    }",
              "    test_cell () {", "      pin (Q) {", "        direction : output;", '        function : "IQ";',
              "        signal_type : test_scan_out;", "      }", "    }", "  }", "}"]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

def base_design():
    components = {
        "u_drv_a": ("sg13g2_buf_1", 20, 20),
        "u_drv_b": ("sg13g2_buf_1", 20, 40),
        "u_old": ("sg13g2_inv_1", 60, 30),
        "u_load": ("sg13g2_inv_1", 80, 30),
        "u_clkbuf": ("sg13g2_buf_1", 140, 140),
        REGISTER: ("sg13g2_sdfrbpq_1", 150, 150),
        SPARE_FLOP: ("sg13g2_sdfrbpq_1", 160, 150),
        "spare_csr_0_22": ("sg13g2_sdfrbpq_1", 166, 150),
        "spare_csr_0_tie5": ("sg13g2_tielo", 163, 150),
        "spare_csr_0_5": ("sg13g2_nand2_1", 170, 155),
        "spare_csr_0_tie2": ("sg13g2_tielo", 172, 155),
        "spare_damping_0_5": ("sg13g2_nand2_1", 62, 32),
        "spare_damping_0_tie0": ("sg13g2_tielo", 64, 34),
        "spare_band_0_5": ("sg13g2_nand2_1", 190, 190),
        "spare_band_0_tie0": ("sg13g2_tielo", 192, 190),
    }
    nets = {
        "clk": [("PIN", "clk"), ("u_clkbuf", "A")],
        "clknet_leaf_0_clk": [("u_clkbuf", "X"), (REGISTER, "CLK"), (SPARE_FLOP, "CLK"), ("spare_csr_0_22", "CLK")],
        "net_a": [("u_drv_a", "X"), ("u_old", "A")],
        "net_b": [("u_drv_b", "X")],
        "net_old": [("u_old", "Y"), ("u_load", "A")],
        "net_out": [("u_load", "Y")],
        "ctrl_q": [(REGISTER, "Q")],
        "spare_csr_0_21_scan": [(SPARE_FLOP, "Q"), ("spare_csr_0_22", "SCD")],
        "spare_csr_0_tie5_net": [("spare_csr_0_tie5", "L_LO"), (SPARE_FLOP, "D"), ("spare_csr_0_22", "D")],
        "spare_csr_0_tie2_net": [("spare_csr_0_tie2", "L_LO"), ("spare_csr_0_5", "A"), ("spare_csr_0_5", "B")],
        "spare_damping_0_tie0_net": [("spare_damping_0_tie0", "L_LO"), ("spare_damping_0_5", "A"),
                                     ("spare_damping_0_5", "B")],
        "spare_band_0_tie0_net": [("spare_band_0_tie0", "L_LO"), ("spare_band_0_5", "A"), ("spare_band_0_5", "B")],
    }
    return components, nets


def layout(components, nets):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN talca_ve ;",
             "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 400000 400000 ) ;",
             "REGIONS 1 ;", "    - damping ( 0 0 ) ( 120000 120000 ) + TYPE FENCE ;", "END REGIONS",
             f"COMPONENTS {len(components)} ;"]
    for name, (master, x, y) in components.items():
        lines.append(f"    - {name} {master} + PLACED ( {round(x * 1000)} {round(y * 1000)} ) N ;")
    lines += ["END COMPONENTS", "PINS 1 ;", "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL",
              "      + PORT", "        + LAYER Metal3 ( -150 -150 ) ( 150 150 )",
              "        + PLACED ( 0 300000 ) N ;", "END PINS", f"NETS {len(nets)} ;"]
    for name, pins in nets.items():
        groups = [" ".join(f"( {inst} {pin} )" for inst, pin in pins[start:start + 6])
                  for start in range(0, len(pins), 6)]
        lines.append(f"    - {name} " + "\n      ".join(groups) + " + USE SIGNAL")
        lines.append("      + ROUTED Metal2 ( 1000 2000 ) ( * 3000 )")
        lines.append("      NEW Metal1 ( 1000 2000 ) Via1_XY ;")
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


# ----------------------------------------------------------------------------
# Change and mapped netlists
# ----------------------------------------------------------------------------

DIFF_HEADER = "# added CELL MASTER X Y, then pin PIN NET; removed CELL MASTER; changed CELL PIN OLD NEW\n"

# One new nand2 drives the load that the removed inverter drove.
GOOD_DIFF = DIFF_HEADER + """changed u_load A net_old eco_net1
added eco1 sg13g2_nand2_1 61.000 31.000
pin eco1 A net_a
pin eco1 B net_b
pin eco1 Y eco_net1
removed u_old sg13g2_inv_1
"""


def mapped_netlist(module, ports, outputs, cells, assigns=()):
    """Structural netlist as synthesis writes it; nets are given by layout name."""
    port_of = {net: port for port, net in ports.items()}
    names = sorted(ports, key=lambda port: int(port[1:]))
    groups = [", ".join(names[start:start + 8]) for start in range(0, len(names), 8)]
    lines = [f"module {module}(" + ",\n    ".join(groups) + ");"]
    lines += [f"  {'output' if port in outputs else 'input'} {port};" for port in names]
    wires = sorted({net for _, _, pins in cells for net in pins.values() if net not in port_of})
    lines += [f"  wire {net};" for net in wires]
    for master, name, pins in cells:
        connections = ",\n".join(f"    .{pin}({port_of.get(net, net)})" for pin, net in pins.items())
        lines += [f"  {master} {name} (", connections, "  );"]
    lines += [f"  assign {port_of[target]} = {port_of[source]};" for target, source in assigns]
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def read_patch(path):
    operations = []
    with open(path) as channel:
        for line in channel:
            line = line.rstrip("\n")
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"spare_connect \{(\S+)\} (\w+) \{(\S+)\}", line)
            if match:
                operations.append(("connect",) + match.groups())
                continue
            match = re.fullmatch(r"spare_disconnect \{(\S+)\} (\w+)", line)
            if not match:
                raise AssertionError(f"unread patch line: {line}")
            operations.append(("disconnect",) + match.groups() + (None,))
    return operations


def apply_patch(nets, operations):
    """Pins of each net after the operations, in order."""
    pin_net = {pin: net for net, pins in nets.items() for pin in pins}
    for operation, inst, pin, net in operations:
        if operation == "connect":
            pin_net[(inst, pin)] = net
        else:
            pin_net.pop((inst, pin), None)
    result = {net: set() for net in nets}
    for pin, net in pin_net.items():
        result.setdefault(net, set()).add(pin)
    return result


def read_report(path):
    rows = []
    with open(path) as channel:
        for line in channel:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                rows.append((fields[0], fields[1], fields[2], fields[3], float(fields[4])))
    return rows


def evaluate(module_text, values):
    """Values of every net of a module of assignments, from its input ports."""
    known = dict(values)
    assigns = re.findall(r"^\s*assign\s+(\w+)\s*=\s*(.*?);\s*$", module_text, re.M)
    while len(known) < len(values) + len(assigns):
        progress = False
        for target, expression in assigns:
            if target in known:
                continue
            words = set(re.findall(r"\b[A-Za-z_]\w*\b", expression.replace("1'b", "")))
            if not words <= set(known):
                continue
            text = re.sub(r"1'b([01])", r"\1", expression)
            text = re.sub(r"\b[A-Za-z_]\w*\b", lambda match: str(known[match.group(0)]), text)
            if not re.fullmatch(r"[01~&|^() ]+", text):
                raise AssertionError(f"not a Boolean expression: {expression}")
            known[target] = eval(text, {"__builtins__": {}}) & 1
            progress = True
        if not progress:
            raise AssertionError("assignments form a loop or read an undeclared net")
    return known


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

class SpareChangeCase(unittest.TestCase):

    def setUp(self):
        folder = tempfile.TemporaryDirectory()
        self.addCleanup(folder.cleanup)
        self.folder = folder.name
        self.components, self.nets = base_design()
        self.write("slow.lib", liberty())

    def path(self, name):
        return os.path.join(self.folder, name)

    def write(self, name, text):
        with open(self.path(name), "w") as channel:
            channel.write(text)
        return self.path(name)

    def run_script(self, *args):
        run = subprocess.run([sys.executable, SCRIPT, *args], capture_output=True, text=True, timeout=60)
        return run.returncode, run.stdout + run.stderr

    def extract(self, diff):
        self.write("final.def", layout(self.components, self.nets))
        self.write("eco_diff.txt", diff)
        rc, out = self.run_script("extract-diff", "--diff", self.path("eco_diff.txt"), "--def", self.path("final.def"),
                                  "--spare-flop", SPARE_FLOP, *ANCHORS, "--liberty", self.path("slow.lib"),
                                  "--out", self.path("change"))
        self.assertEqual(rc, 0, out)
        with open(self.path("change/change.json")) as channel:
            change = json.load(channel)
        with open(self.path("change/places.json")) as channel:
            places = json.load(channel)
        return change, places

    def map_region(self, change, label, cells, assigns=()):
        module = change["modules"][label]
        text = mapped_netlist(module["module"], module["ports"], module["outputs"], cells, assigns)
        return f"{label}={self.write(f'mapped_{label}.v', text)}"

    def patch(self, mapped, *extra, diff=None):
        if diff is not None:
            self.write("eco_diff.txt", diff)
        self.write("final.def", layout(self.components, self.nets))
        rc, out = self.run_script("patch", "--diff", self.path("eco_diff.txt"), "--def", self.path("final.def"),
                                  "--spare-flop", SPARE_FLOP, "--change", self.path("change/change.json"),
                                  "--places", self.path("change/places.json"), *extra,
                                  "--out", self.path("spare_patch.tcl"), "--report", self.path("spare_assignment.rpt"),
                                  *mapped)
        return rc, out

    def good_change(self):
        change, _ = self.extract(GOOD_DIFF)
        mapped = self.map_region(change, "damping", [
            ("sg13g2_nand2_1", "_06_", {"Y": "eco_net1", "A": "net_a", "B": "net_b"})])
        return change, mapped

    def tie_nets(self):
        return {net for net, pins in self.nets.items() if any(pin in ("L_LO", "L_HI") for _, pin in pins)}


class ExtractTest(SpareChangeCase):

    def test_nand_and_inverter_become_an_and(self):
        diff = DIFF_HEADER + """changed u_load A net_old eco_net2
added eco1 sg13g2_nand2_1 61.000 31.000
pin eco1 Y eco_net1
pin eco1 A net_a
pin eco1 B net_b
added eco2 sg13g2_inv_1 70.000 31.000
pin eco2 Y eco_net2
pin eco2 A eco_net1
"""
        change, places = self.extract(diff)
        self.assertEqual(sorted(change["modules"]), ["damping"])
        self.assertEqual(change["sequential"], {})
        module = change["modules"]["damping"]
        self.assertEqual(module["cells"], 2)
        self.assertEqual(module["ports"], {"p0": "net_a", "p1": "net_b", "p2": "eco_net2"})
        self.assertEqual(module["outputs"], ["p2"])
        self.assertEqual(places["eco2"], {"place": [70.0, 31.0], "region": "damping"})

        with open(self.path("change/change_damping.v")) as channel:
            text = channel.read()
        header = re.search(r"module change_damping \((.*?)\);", text, re.S).group(1)
        self.assertEqual(re.findall(r"(input|output) wire (\w+)", header),
                         [("input", "p0"), ("input", "p1"), ("output", "p2")])
        self.assertEqual(re.findall(r"^\s*wire (\w+);", text, re.M), ["n0"])
        for a, b in itertools.product((0, 1), repeat=2):
            values = evaluate(text, {"p0": a, "p1": b})
            self.assertEqual(values["n0"], 1 - (a & b), (a, b))
            self.assertEqual(values["p2"], a & b, (a, b))

    def test_inner_net_read_outside_is_an_output(self):
        diff = DIFF_HEADER + """changed u_load A net_old eco_net1
changed u_old A net_a eco_net2
added eco1 sg13g2_nor2_1 61.000 31.000
pin eco1 Y eco_net1
pin eco1 A net_a
pin eco1 B net_b
added eco2 sg13g2_xnor2_1 70.000 31.000
pin eco2 Y eco_net2
pin eco2 A eco_net1
pin eco2 B net_b
"""
        change, _ = self.extract(diff)
        module = change["modules"]["damping"]
        ports = {net: port for port, net in module["ports"].items()}
        self.assertEqual(sorted(ports), ["eco_net1", "eco_net2", "net_a", "net_b"])
        self.assertEqual(sorted(module["outputs"]), sorted([ports["eco_net1"], ports["eco_net2"]]))
        with open(self.path("change/change_damping.v")) as channel:
            text = channel.read()
        self.assertNotRegex(text, r"^\s*wire ", "no inner net is left")
        for a, b in itertools.product((0, 1), repeat=2):
            values = evaluate(text, {ports["net_a"]: a, ports["net_b"]: b})
            nor = 1 - (a | b)
            self.assertEqual(values[ports["eco_net1"]], nor, (a, b))
            self.assertEqual(values[ports["eco_net2"]], 1 - (nor ^ b), (a, b))

    def test_cell_outside_regions_goes_to_nearest_anchor(self):
        diff = DIFF_HEADER + """added eco1 sg13g2_inv_1 168.000 153.000
pin eco1 Y ctrl_next
pin eco1 A ctrl_q
"""
        change, places = self.extract(diff)
        self.assertEqual(sorted(change["modules"]), ["csr"])
        self.assertEqual(places["eco1"]["region"], "csr")
        self.assertEqual(change["modules"]["csr"]["ports"], {"p0": "ctrl_q", "p1": "ctrl_next"})
        self.assertEqual(change["modules"]["csr"]["outputs"], ["p1"], "an unread output stays a port")

    def test_missing_anchor_fails(self):
        self.write("final.def", layout(self.components, self.nets))
        self.write("eco_diff.txt", GOOD_DIFF)
        rc, out = self.run_script("extract-diff", "--diff", self.path("eco_diff.txt"), "--def", self.path("final.def"),
                                  "--spare-flop", SPARE_FLOP, "--anchor", r"rom=spare_rom_\d+",
                                  "--liberty", self.path("slow.lib"), "--out", self.path("change"))
        self.assertNotEqual(rc, 0, out)
        self.assertIn("anchor rom: no placed cell matches", out)


class PatchTest(SpareChangeCase):

    def test_nearest_spare_takes_the_added_cell(self):
        _, mapped = self.good_change()
        rc, out = self.patch([mapped])
        self.assertEqual(rc, 0, out)
        operations = read_patch(self.path("spare_patch.tcl"))
        self.assertEqual(set(operations), {
            ("disconnect", "u_old", "A", None),
            ("disconnect", "u_old", "Y", None),
            ("connect", "u_load", "A", "eco_net1"),
            ("connect", "spare_damping_0_5", "A", "net_a"),
            ("connect", "spare_damping_0_5", "B", "net_b"),
            ("connect", "spare_damping_0_5", "Y", "eco_net1"),
            ("connect", "u_old", "A", "spare_damping_0_tie0_net"),
        })
        self.assertEqual(len(operations), 7)
        self.assertLess(operations.index(("disconnect", "u_old", "A", None)),
                        operations.index(("connect", "u_old", "A", "spare_damping_0_tie0_net")))

        final = apply_patch(self.nets, operations)
        self.assertEqual(final["eco_net1"], {("spare_damping_0_5", "Y"), ("u_load", "A")})
        self.assertEqual(final["net_a"], {("u_drv_a", "X"), ("spare_damping_0_5", "A")})
        self.assertEqual(final["net_old"], set())
        self.assertEqual(final["spare_damping_0_tie0_net"], {("spare_damping_0_tie0", "L_LO"), ("u_old", "A")})
        self.assertEqual(len(final["spare_band_0_tie0_net"]), 3, "the far spare stays tied")

        # Target: the mean place of the pins on the cell's three nets, its
        # own spare included, as the report measures it.
        points = [(20, 20), (61, 31), (62, 32), (20, 40), (61, 31), (62, 32), (80, 30), (61, 31), (62, 32)]
        x = sum(px for px, _ in points) / len(points)
        y = sum(py for _, py in points) / len(points)
        self.assertEqual(read_report(self.path("spare_assignment.rpt")),
                         [("damping", "_06_", "sg13g2_nand2_1", "spare_damping_0_5",
                           round(abs(62 - x) + abs(32 - y), 1))])
        self.assertIn("spares used: 1 (sg13g2_nand2_1 1)", out)
        self.assertIn("removed cells tied: 1", out)

    def test_no_spare_of_a_type_fails(self):
        _, mapped = self.good_change()
        for name in ("spare_band_0_5", "spare_csr_0_5", "spare_damping_0_5"):
            del self.components[name]
        for pins in self.nets.values():
            pins[:] = [pin for pin in pins if pin[0] not in ("spare_band_0_5", "spare_csr_0_5", "spare_damping_0_5")]
        rc, out = self.patch([mapped])
        self.assertNotEqual(rc, 0, out)
        self.assertIn("no free spare sg13g2_nand2_1 for damping cell _06_", out)
        self.assertFalse(os.path.exists(self.path("spare_patch.tcl")))

    def test_used_up_spares_fail(self):
        diff = DIFF_HEADER + """changed u_load A net_old eco_net1
added eco1 sg13g2_nand2_1 61.000 31.000
pin eco1 A net_a
pin eco1 B net_b
pin eco1 Y eco_net0
added eco2 sg13g2_nand2_1 62.000 31.000
pin eco2 A eco_net0
pin eco2 B net_b
pin eco2 Y eco_net1
"""
        change, _ = self.extract(diff)
        mapped = self.map_region(change, "damping", [
            ("sg13g2_nand2_1", "_06_", {"Y": "_01_", "A": "net_a", "B": "net_b"}),
            ("sg13g2_nand2_1", "_07_", {"Y": "eco_net1", "A": "_01_", "B": "net_b"})])
        rc, out = self.patch([mapped])
        self.assertEqual(rc, 0, out)
        spares = {row[3] for row in read_report(self.path("spare_assignment.rpt"))}
        self.assertEqual(len(spares), 2)
        self.assertIn("spare_damping_0_5", spares)
        operations = read_patch(self.path("spare_patch.tcl"))
        final = apply_patch(self.nets, operations)
        self.assertEqual(len(final["spare_eco_damping_01"]), 2, "the inner net joins the two spares")

        del self.components["spare_band_0_5"]
        del self.components["spare_csr_0_5"]
        for pins in self.nets.values():
            pins[:] = [pin for pin in pins if pin[0] not in ("spare_band_0_5", "spare_csr_0_5")]
        os.remove(self.path("spare_patch.tcl"))
        rc, out = self.patch([mapped])
        self.assertNotEqual(rc, 0, out)
        self.assertRegex(out, r"no free spare sg13g2_nand2_1 for damping cell _0[67]_")
        self.assertFalse(os.path.exists(self.path("spare_patch.tcl")))

    def test_unread_diff_line_fails(self):
        _, mapped = self.good_change()
        for line in ("moved u_load A net_old eco_net1", "added eco9 sg13g2_inv_1 61.000",
                     "changed u_load A net_old", "removed u_old"):
            with self.subTest(line=line):
                rc, out = self.patch([mapped], diff=GOOD_DIFF + line + "\n")
                self.assertNotEqual(rc, 0, out)
                self.assertIn(f"unread line: {line}", out)

    def test_changed_pin_off_layout_fails(self):
        _, mapped = self.good_change()
        rc, out = self.patch([mapped], diff=GOOD_DIFF.replace("u_load A net_old", "u_load A net_b"))
        self.assertNotEqual(rc, 0, out)
        self.assertIn("changed pin u_load/A: the layout has net_old, not net_b", out)
        self.assertFalse(os.path.exists(self.path("spare_patch.tcl")))

        rc, out = self.patch([mapped], diff=GOOD_DIFF + "changed u_gone A net_a eco_net1\n")
        self.assertNotEqual(rc, 0, out)
        self.assertIn("changed pin u_gone/A of a cell that the layout lacks", out)

    def test_moved_clock_pin_fails(self):
        _, mapped = self.good_change()
        rc, out = self.patch([mapped], diff=GOOD_DIFF + f"changed {REGISTER} CLK clknet_leaf_0_clk net_a\n")
        self.assertNotEqual(rc, 0, out)
        self.assertIn("a clock or reset pin", out)

    def test_slack_of_earlier_pass_wins_the_near_spare(self):
        diff = DIFF_HEADER + """changed u_load A net_old eco_net1
changed u_old A net_a eco_net2
added eco1 sg13g2_nand2_1 61.000 31.000
pin eco1 A net_a
pin eco1 B net_b
pin eco1 Y eco_net1
added eco2 sg13g2_nand2_1 61.000 31.000
pin eco2 A net_b
pin eco2 B net_a
pin eco2 Y eco_net2
"""
        change, _ = self.extract(diff)
        mapped = self.map_region(change, "damping", [
            ("sg13g2_nand2_1", "_06_", {"Y": "eco_net1", "A": "net_a", "B": "net_b"}),
            ("sg13g2_nand2_1", "_07_", {"Y": "eco_net2", "A": "net_b", "B": "net_a"})])
        rc, out = self.patch([mapped])
        self.assertEqual(rc, 0, out)
        first = {row[1]: row[3] for row in read_report(self.path("spare_assignment.rpt"))}
        self.assertEqual(set(first.values()), {"spare_damping_0_5", "spare_csr_0_5"})
        late = next(name for name, spare in first.items() if spare != "spare_damping_0_5")

        self.write("slack.txt", f"# spare slack_ns\n{first[late]} -0.200\nspare_damping_0_5 0.900\n")
        os.replace(self.path("spare_assignment.rpt"), self.path("spare_assignment_first.rpt"))
        rc, out = self.patch([mapped], "--slack", self.path("slack.txt"),
                             "--previous", self.path("spare_assignment_first.rpt"))
        self.assertEqual(rc, 0, out)
        second = {row[1]: row[3] for row in read_report(self.path("spare_assignment.rpt"))}
        self.assertEqual(second[late], "spare_damping_0_5")
        self.assertIn("cells weighted by the slack of a previous pass: 1", out)

        rc, out = self.patch([mapped], "--slack", self.path("slack.txt"))
        self.assertNotEqual(rc, 0, out)
        self.assertIn("each --slack needs the --previous", out)

    def test_swap_brings_both_cells_nearer(self):
        self.components["spare_damping_0_6"] = ("sg13g2_nand2_1", 72, 32)
        self.nets["spare_damping_0_tie0_net"] += [("spare_damping_0_6", "A"), ("spare_damping_0_6", "B")]
        for name, x in (("p", 66), ("r", 57)):
            self.components[f"u_{name}_top"] = ("sg13g2_buf_1", x, 20)
            self.components[f"u_{name}_bottom"] = ("sg13g2_buf_1", x, 44)
            self.components[f"u_{name}_load"] = ("sg13g2_inv_1", x, 32)
            self.nets[f"net_{name}_top"] = [(f"u_{name}_top", "X")]
            self.nets[f"net_{name}_bottom"] = [(f"u_{name}_bottom", "X")]
            self.nets[f"net_{name}_old"] = [(f"u_{name}_load", "A")]
        diff = DIFF_HEADER
        for cell, name, x in (("eco1", "p", 66), ("eco2", "r", 57)):
            diff += (f"changed u_{name}_load A net_{name}_old eco_{name}\n"
                     f"added {cell} sg13g2_nand2_1 {x}.000 32.000\n"
                     f"pin {cell} A net_{name}_top\npin {cell} B net_{name}_bottom\npin {cell} Y eco_{name}\n")
        change, _ = self.extract(diff)
        mapped = self.map_region(change, "damping", [
            ("sg13g2_nand2_1", "_06_", {"Y": "eco_p", "A": "net_p_top", "B": "net_p_bottom"}),
            ("sg13g2_nand2_1", "_07_", {"Y": "eco_r", "A": "net_r_top", "B": "net_r_bottom"})])
        rc, out = self.patch([mapped])
        self.assertEqual(rc, 0, out)

        # In name order _06_ would take the nearer spare and leave _07_ ten
        # microns off; the swap gives each a spare within eight.
        rows = {row[1]: row for row in read_report(self.path("spare_assignment.rpt"))}
        self.assertEqual(rows["_07_"][3], "spare_damping_0_5")
        self.assertEqual(rows["_06_"][3], "spare_damping_0_6")
        self.assertLess(max(row[4] for row in rows.values()), 8.0)

    def test_constants_join_tie_nets_and_spare_inverters(self):
        self.components["spare_damping_0_23"] = ("sg13g2_inv_1", 66, 36)
        self.nets["spare_damping_0_tie0_net"].append(("spare_damping_0_23", "A"))
        for name, y in (("lo", 40), ("hi", 50)):
            self.components[f"u_{name}_load"] = ("sg13g2_inv_1", 90, y)
            self.nets[f"net_{name}_old"] = [(f"u_{name}_load", "A")]
        diff = GOOD_DIFF + """changed u_lo_load A net_lo_old eco_net3
changed u_hi_load A net_hi_old eco_net4
added eco3 sg13g2_tielo 88.000 40.000
pin eco3 L_LO eco_net3
added eco4 sg13g2_tiehi 88.000 50.000
pin eco4 L_HI eco_net4
"""
        change, _ = self.extract(diff)
        module = change["modules"]["damping"]
        ports = {net: port for port, net in module["ports"].items()}
        self.assertIn(ports["eco_net3"], module["outputs"])
        self.assertIn(ports["eco_net4"], module["outputs"])
        with open(self.path("change/change_damping.v")) as channel:
            values = evaluate(channel.read(), {ports["net_a"]: 1, ports["net_b"]: 1})
        self.assertEqual((values[ports["eco_net3"]], values[ports["eco_net4"]]), (0, 1))

        mapped = self.map_region(change, "damping", [
            ("sg13g2_nand2_1", "_06_", {"Y": "eco_net1", "A": "net_a", "B": "net_b"}),
            ("sg13g2_tielo", "_07_", {"L_LO": "eco_net3"}),
            ("sg13g2_tiehi", "_08_", {"L_HI": "eco_net4"})])
        rc, out = self.patch([mapped])
        self.assertEqual(rc, 0, out)
        final = apply_patch(self.nets, read_patch(self.path("spare_patch.tcl")))
        self.assertIn(("u_lo_load", "A"), final["spare_damping_0_tie0_net"])
        self.assertEqual(final.get("eco_net3", set()), set())
        self.assertEqual(final["eco_net4"], {("spare_damping_0_23", "Y"), ("u_hi_load", "A")})
        driver = ("spare_damping_0_23", "Y")
        tied = [net for net, pins in final.items() if (driver[0], "A") in pins]
        self.assertEqual(len(tied), 1)
        self.assertIn(tied[0], self.tie_nets())
        self.assertIn("constants: 1", out)

    def test_sequential_cell_in_change_fails(self):
        _, mapped = self.good_change()
        with open(self.path("change/change.json")) as channel:
            change = json.load(channel)
        change["sequential"] = {"eco9": {"master": "sg13g2_sdfrbpq_1", "region": "csr", "pins": {}}}
        self.write("change/change.json", json.dumps(change))
        rc, out = self.patch([mapped])
        self.assertNotEqual(rc, 0, out)
        self.assertIn("the new register must be a spare flop", out)


class FanoutTest(SpareChangeCase):

    def fanout_change(self, count):
        diff = GOOD_DIFF
        for index in range(count):
            self.components[f"u_fan{index}"] = ("sg13g2_inv_1", 70 + 8 * index, 60)
            self.nets[f"net_f{index}"] = [(f"u_fan{index}", "A")]
            diff += f"changed u_fan{index} A net_f{index} eco_net1\n"
        change, _ = self.extract(diff)
        return self.map_region(change, "damping", [
            ("sg13g2_nand2_1", "_06_", {"Y": "eco_net1", "A": "net_a", "B": "net_b"})])

    def add_buffers(self):
        self.components["spare_band_0_17"] = ("sg13g2_buf_2", 195, 10)
        self.components["spare_damping_0_17"] = ("sg13g2_buf_2", 130, 62)
        self.nets["spare_band_0_tie0_net"].append(("spare_band_0_17", "A"))
        self.nets["spare_damping_0_tie0_net"].append(("spare_damping_0_17", "A"))

    def test_nine_loads_split_with_nearest_buffer(self):
        self.add_buffers()
        mapped = self.fanout_change(8)
        rc, out = self.patch([mapped])
        self.assertEqual(rc, 0, out)
        final = apply_patch(self.nets, read_patch(self.path("spare_patch.tcl")))
        self.assertEqual(final["spare_eco_branch_0"],
                         {("spare_damping_0_17", "X"), ("u_fan6", "A"), ("u_fan7", "A")})
        loads = {pin for pin in final["eco_net1"] if pin[1] not in OUTPUT_PINS}
        self.assertEqual(len(loads), 8)
        self.assertIn(("spare_damping_0_17", "A"), loads)
        self.assertEqual({pin for pin in final["eco_net1"] if pin[1] in OUTPUT_PINS}, {("spare_damping_0_5", "Y")})
        self.assertEqual(len(final["spare_band_0_tie0_net"]), 4, "the far buffer stays tied")
        self.assertIn("eco_net1: 9 loads, 2 moved behind spare_damping_0_17", out)
        rows = read_report(self.path("spare_assignment.rpt"))
        self.assertIn(("fanout", "eco_net1", "sg13g2_buf_2", "spare_damping_0_17"), [row[:4] for row in rows])

    def test_eight_loads_stay(self):
        self.add_buffers()
        mapped = self.fanout_change(7)
        rc, out = self.patch([mapped])
        self.assertEqual(rc, 0, out)
        final = apply_patch(self.nets, read_patch(self.path("spare_patch.tcl")))
        self.assertEqual(len([pin for pin in final["eco_net1"] if pin[1] not in OUTPUT_PINS]), 8)
        self.assertNotIn("spare_eco_branch_0", final)
        self.assertNotIn("fanout", open(self.path("spare_assignment.rpt")).read())

    def test_no_free_buffer_fails(self):
        mapped = self.fanout_change(8)
        rc, out = self.patch([mapped])
        self.assertNotEqual(rc, 0, out)
        self.assertIn("no free spare sg13g2_buf_2 for eco_net1", out)
        self.assertFalse(os.path.exists(self.path("spare_patch.tcl")))


class TieNetTest(SpareChangeCase):

    def test_new_driver_of_flop_tie_net_gets_fresh_net(self):
        diff = DIFF_HEADER + """added eco1 sg13g2_nand2_1 168.000 153.000
pin eco1 A net_a
pin eco1 B ctrl_q
pin eco1 Y spare_csr_0_tie5_net
"""
        change, places = self.extract(diff)
        self.assertEqual(places["eco1"]["region"], "csr")
        self.assertIn("spare_csr_0_tie5_net", [change["modules"]["csr"]["ports"][port]
                                               for port in change["modules"]["csr"]["outputs"]])
        mapped = self.map_region(change, "csr", [
            ("sg13g2_nand2_1", "_03_", {"Y": "spare_csr_0_tie5_net", "A": "net_a", "B": "ctrl_q"})])
        rc, out = self.patch([mapped])
        self.assertEqual(rc, 0, out)
        operations = read_patch(self.path("spare_patch.tcl"))
        ties = self.tie_nets()
        for operation, inst, pin, net in operations:
            if operation == "connect" and pin in OUTPUT_PINS:
                self.assertNotIn(net, ties, f"{inst} {pin} drives a tie net")

        [(_, _, _, spare, _)] = read_report(self.path("spare_assignment.rpt"))
        fresh = "spare_eco_spare_csr_0_tie5_net"
        self.assertIn(("connect", SPARE_FLOP, "D", fresh), operations)
        self.assertIn(("connect", spare, "Y", fresh), operations)
        final = apply_patch(self.nets, operations)
        self.assertEqual(final[fresh], {(spare, "Y"), (SPARE_FLOP, "D")})
        self.assertEqual(final["spare_csr_0_tie5_net"], {("spare_csr_0_tie5", "L_LO"), ("spare_csr_0_22", "D")})
        self.assertIn(f"tie nets given a driver: 1 ({SPARE_FLOP}/D)", out)

    def test_tie_net_driven_through_a_plain_wire(self):
        # Two inverters in a row give the flop's tie net the register's Q,
        # and synthesis maps them to an assign.
        diff = DIFF_HEADER + """added eco1 sg13g2_inv_1 168.000 153.000
pin eco1 A ctrl_q
pin eco1 Y eco_net5
added eco2 sg13g2_inv_1 168.500 153.000
pin eco2 A eco_net5
pin eco2 Y spare_csr_0_tie5_net
added eco3 sg13g2_nand2_1 169.000 153.000
pin eco3 A net_a
pin eco3 B ctrl_q
pin eco3 Y eco_net1
changed u_load A net_old eco_net1
"""
        change, _ = self.extract(diff)
        mapped = self.map_region(change, "csr", [
            ("sg13g2_nand2_1", "_03_", {"Y": "eco_net1", "A": "net_a", "B": "ctrl_q"})],
            assigns=[("spare_csr_0_tie5_net", "ctrl_q")])
        rc, out = self.patch([mapped])
        self.assertEqual(rc, 0, out)
        final = apply_patch(self.nets, read_patch(self.path("spare_patch.tcl")))
        self.assertIn((SPARE_FLOP, "D"), final["ctrl_q"])
        self.assertNotIn("spare_eco_spare_csr_0_tie5_net", final)


class FlopTest(SpareChangeCase):

    def setUp(self):
        super().setUp()
        self.components["spare_band_0_9"] = ("sg13g2_sdfrbpq_1", 185, 185)
        self.components["spare_damping_0_9"] = ("sg13g2_sdfrbpq_1", 70, 70)
        self.components["u_other_q"] = ("sg13g2_sdfrbpq_1", 72, 70)
        self.components["u_lone_q"] = ("sg13g2_sdfrbpq_1", 30, 70)
        self.nets["clknet_leaf_0_clk"].append(("spare_band_0_9", "CLK"))
        self.nets["clknet_leaf_1_clk"] = [("spare_damping_0_9", "CLK"), ("u_other_q", "CLK")]
        self.nets["clknet_leaf_2_clk"] = [("u_lone_q", "CLK")]
        self.write("final.def", layout(self.components, self.nets))

    def flop(self, register):
        return self.run_script("flop", "--def", self.path("final.def"), "--register", register)

    def test_csr_spare_on_register_clock(self):
        rc, out = self.flop(REGISTER)
        self.assertEqual(rc, 0, out)
        self.assertEqual(out.strip(), SPARE_FLOP)

    def test_other_place_when_only_one_shares_clock(self):
        rc, out = self.flop("u_other_q")
        self.assertEqual(rc, 0, out)
        self.assertEqual(out.strip(), "spare_damping_0_9")

    def test_no_spare_on_clock_fails(self):
        rc, out = self.flop("u_lone_q")
        self.assertNotEqual(rc, 0, out)
        self.assertIn("no spare sg13g2_sdfrbpq_1 on clknet_leaf_2_clk, the clock of u_lone_q", out)

    def test_register_without_clock_fails(self):
        rc, out = self.flop("u_missing_q")
        self.assertNotEqual(rc, 0, out)
        self.assertIn("u_missing_q has no clock net", out)


class TypesAndCountTest(SpareChangeCase):

    SETTINGS = """set spare_tie_cell     sg13g2_tielo
set spare_tie_fanout   8

set spare_mix {
    damping {
        sg13g2_inv_1 69  sg13g2_nand2_1 71  sg13g2_buf_2 4  sg13g2_dlygate4sd3_1 8  sg13g2_sdfrbpq_1 2
    }
    csr {
        sg13g2_inv_1 5  sg13g2_xnor2_1 1  sg13g2_tiehi 1
    }
}
"""

    def test_types_of_settings(self):
        self.write("settings_sp.tcl", self.SETTINGS)
        rc, out = self.run_script("types", "--settings", self.path("settings_sp.tcl"))
        self.assertEqual(rc, 0, out)
        self.assertEqual(out.split(),
                         ["sg13g2_buf_2", "sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_tiehi", "sg13g2_tielo",
                          "sg13g2_xnor2_1"])

    def test_types_without_mix_fails(self):
        self.write("settings_sp.tcl", self.SETTINGS.replace("set spare_mix", "set spare_list"))
        rc, out = self.run_script("types", "--settings", self.path("settings_sp.tcl"))
        self.assertNotEqual(rc, 0, out)
        self.assertIn("no spare_mix", out)

    def test_count_by_type_and_region(self):
        ports = {"p0": "net_a", "p1": "net_b", "p2": "eco_net1"}
        self.write("mapped_damping.v", mapped_netlist("change_damping", ports, ["p2"], [
            ("sg13g2_nand2_1", "_04_", {"Y": "_01_", "A": "net_a", "B": "net_b"}),
            ("sg13g2_nand2_1", "_05_", {"Y": "_02_", "A": "_01_", "B": "net_b"}),
            ("sg13g2_inv_1", "_06_", {"Y": "eco_net1", "A": "_02_"})]))
        self.write("mapped_csr.v", mapped_netlist("change_csr", {"p0": "ctrl_q", "p1": "ctrl_next"}, ["p1"], [
            ("sg13g2_inv_1", "_02_", {"Y": "ctrl_next", "A": "ctrl_q"})]))
        self.write("change.json", json.dumps({"modules": {}, "sequential": {
            "eco9": {"master": "sg13g2_sdfrbpq_1", "region": "csr", "pins": {}}}}))
        rc, out = self.run_script("count", "--change", self.path("change.json"), "--json", self.path("counts.json"),
                                  f"damping={self.path('mapped_damping.v')}", f"csr={self.path('mapped_csr.v')}")
        self.assertEqual(rc, 0, out)
        with open(self.path("counts.json")) as channel:
            self.assertEqual(json.load(channel), {
                "damping": {"sg13g2_nand2_1": 2, "sg13g2_inv_1": 1},
                "csr": {"sg13g2_inv_1": 1, "sg13g2_sdfrbpq_1": 1}})
        self.assertRegex(out, r"total +2 +3 +5")

    def test_count_of_empty_netlist_fails(self):
        self.write("mapped_csr.v", "module change_csr(p0);\n  input p0;\nendmodule\n")
        self.write("change.json", json.dumps({"modules": {}, "sequential": {}}))
        rc, out = self.run_script("count", "--change", self.path("change.json"), f"csr={self.path('mapped_csr.v')}")
        self.assertNotEqual(rc, 0, out)
        self.assertIn("no cell instances read", out)


class ChainTest(unittest.TestCase):
    """The chain check on a chain of two flops with a hold buffer."""

    def setUp(self):
        sys.path.insert(0, os.path.join(os.path.dirname(HERE), "flow"))
        import spare_change
        self.check = spare_change.check_chains
        self.components = {"f1": {"master": "sg13g2_sdfrbpq_1"}, "f2": {"master": "sg13g2_sdfrbpq_1"},
                           "hold1": {"master": "sg13g2_dlygate4sd3_1"}, "g1": {"master": "sg13g2_nand2_1"}}
        self.ports = {"scan_in[0]": {"direction": "INPUT"}, "scan_out[0]": {"direction": "OUTPUT"}}
        self.pins = {("PIN", "scan_in[0]"): "si", ("f1", "SCD"): "si", ("f1", "Q"): "q1",
                     ("hold1", "A"): "q1", ("hold1", "X"): "h1", ("f2", "SCD"): "h1",
                     ("f2", "Q"): "q2", ("PIN", "scan_out[0]"): "q2", ("g1", "A"): "q1", ("g1", "Y"): "y"}
        self.folder = tempfile.TemporaryDirectory()
        self.chains = os.path.join(self.folder.name, "chains.txt")
        with open(self.chains, "w") as channel:
            channel.write("chain 0 scan_in[0] scan_out[0] clk 2\n  f1\n  f2\n")

    def tearDown(self):
        self.folder.cleanup()

    def test_whole_chain_passes(self):
        self.check(self.chains, dict(self.pins), self.components, self.ports)

    def test_hold_buffer_moved_off_the_chain_fails(self):
        pins = dict(self.pins)
        pins[("hold1", "A")] = "y"
        with self.assertRaises(SystemExit) as raised:
            self.check(self.chains, pins, self.components, self.ports)
        self.assertIn("breaks 1 scan links: chain 0 at f2", str(raised.exception))

    def test_scan_output_off_the_last_flop_fails(self):
        pins = dict(self.pins)
        pins[("PIN", "scan_out[0]")] = "q1"
        pins[("f2", "Q")] = "q2"
        with self.assertRaises(SystemExit) as raised:
            self.check(self.chains, pins, self.components, self.ports)
        self.assertIn("chain 0 at scan_out[0]", str(raised.exception))


if __name__ == "__main__":
    unittest.main()

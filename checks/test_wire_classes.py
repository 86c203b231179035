#!/usr/bin/env python3
# ============================================================================
# test_wire_classes.py    Wire classes on small and broken layouts
# ============================================================================

import os
import re
import subprocess
import sys

import pytest

HERE = os.path.dirname(os.path.abspath(__file__))
SCRIPT = os.path.join(HERE, "wire_classes.py")


def macro(name, width, height, pins):
    lines = [f"MACRO {name}", f"  SIZE {width} BY {height} ;"]
    for pin, direction in pins:
        lines += [f"  PIN {pin}", f"    DIRECTION {direction} ;", f"  END {pin}"]
    return "\n".join(lines + [f"END {name}"])


FLOP_PINS = [("CLK", "INPUT"), ("D", "INPUT"), ("SCD", "INPUT"), ("SCE", "INPUT"), ("RESET_B", "INPUT"),
             ("Q", "OUTPUT")]
LEF = "\n".join([
    "VERSION 5.7 ;",
    macro("RM_TEST_SRAM", 50, 100, [("A_CLK", "INPUT"), ("A_DIN", "INPUT"), ("A_DOUT", "OUTPUT")]),
    macro("sg13g2_sdfrbpq_1", 10, 4, FLOP_PINS),
    macro("sg13g2_buf_8", 4, 4, [("A", "INPUT"), ("X", "OUTPUT")]),
    macro("sg13g2_buf_1", 2, 4, [("A", "INPUT"), ("X", "OUTPUT")]),
    macro("sg13g2_nand2_1", 2, 4, [("A", "INPUT"), ("B", "INPUT"), ("Y", "OUTPUT")]),
    "END LIBRARY",
]) + "\n"

LANE_Q = r"g_lane\[0\].u_lane.data_q\[0\]$_DFF_P_"
FIELDS = r"u_fit_engine.u_sequencer.fields_q\[0\]$_DFF_P_"
COUNT = r"u_fit_engine.u_sequencer.iteration_q\[0\]$_DFF_P_"
OPERAND = r"u_fit_engine.u_operand.a_q\[0\]$_DFF_P_"
FRONT = r"u_frontend.x_q$_DFF_P_"
CSR = r"u_csr.y_q$_DFF_P_"

# Lane 0's SRAM at the west end and lane 3's at the east end make a
# column from x 60 to 300 um between SRAM rows at y 50 to 150 um.
CELLS = [
    (r"g_lane\[0\].u_lane.g_set\[0\].u_sram.u_macro", "RM_TEST_SRAM", 10, 50),
    (r"g_lane\[3\].u_lane.g_set\[0\].u_sram.u_macro", "RM_TEST_SRAM", 300, 50),
    ("clkbuf_0_clk", "sg13g2_buf_8", 180, 10),
    (LANE_Q, "sg13g2_sdfrbpq_1", 20, 20),
    ("rebuffer1", "sg13g2_buf_1", 100, 20),
    (OPERAND, "sg13g2_sdfrbpq_1", 150, 100),
    (COUNT, "sg13g2_sdfrbpq_1", 200, 100),
    ("_10_", "sg13g2_nand2_1", 320, 20),
    (FIELDS, "sg13g2_sdfrbpq_1", 200, 20),
    (FRONT, "sg13g2_sdfrbpq_1", 100, 170),
    (CSR, "sg13g2_sdfrbpq_1", 120, 170),
]


def wire(layer, start, end, scale=1000):
    return f"{layer} ( {start[0] * scale} {start[1] * scale} ) ( {end[0] * scale} {end[1] * scale} )"


def route(*pieces):
    first, *rest = pieces
    return "\n      + ROUTED " + first + "".join("\n      NEW " + piece for piece in rest)


# Net name, pins, route; lengths in um are given beside each.
def design_nets(scale=1000, decode_extra=0):
    def w(layer, start, end):
        return wire(layer, start, end, scale)
    decode = [w("Metal3", (200, 20), (320, 20)), f"Metal2 ( {200 * scale} {20 * scale} ) RECT ( -100 45 100 565 )"]
    if decode_extra:
        decode.append(w("Metal5", (320, 20), (320, 20 - decode_extra)))
    return [
        ("clk", "( PIN clk ) ( clkbuf_0_clk A )", route(w("Metal2", (180, 0), (180, 10)))),           # 10
        ("clknet_0_clk", f"( clkbuf_0_clk X ) ( {LANE_Q} CLK ) ( {FIELDS} CLK ) ( {OPERAND} CLK )",
         route(w("Metal3", (20, 10), (200, 10)))),                                                      # 180
        ("lane_out", f"( {LANE_Q} Q ) ( rebuffer1 A )", route(w("Metal3", (20, 20), (100, 20)))),      # 80
        ("lane_far", f"( rebuffer1 X ) ( {OPERAND} D )",
         route(w("Metal2", (100, 20), (100, 100)), w("Metal3", (100, 100), (150, 100)),
               f"Metal2 ( {100 * scale} {100 * scale} ) Via2_YX")),                                    # 130
        ("count", f"( {COUNT} Q ) ( _10_ A )",
         route(w("Metal5", (200, 100), (320, 100)), w("Metal4", (320, 100), (320, 20)))),              # 200
        ("decode", f"( _10_ Y ) ( {FIELDS} D )", route(*decode)),                                      # 120
        ("chain", f"( {OPERAND} Q ) ( {LANE_Q} SCD )", route(w("Metal4", (20, 20), (20, 100)))),       # 80
        ("front", f"( {FRONT} Q ) ( {CSR} D )", route(w("Metal3", (100, 170), (120, 170)))),           # 20
        ("pclk", f"( PIN pclk ) ( {CSR} CLK )", route(w("Metal2", (120, 200), (120, 190)))),            # 10
    ]


NETS = design_nets()


def write_def(path, nets=None, declared=None, with_nets=True, scale=1000):
    nets = NETS if nets is None else nets
    lines = ["VERSION 5.8 ;", "DESIGN test ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 400000 200000 ) ;", f"COMPONENTS {len(CELLS)} ;"]
    lines += [f"    - {name} {master} + PLACED ( {x * scale} {y * scale} ) N ;" for name, master, x, y in CELLS]
    lines += ["END COMPONENTS", "PINS 2 ;", "    - clk + NET clk + DIRECTION INPUT + USE SIGNAL",
              "      + PLACED ( 180000 0 ) N ;", "    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL",
              "      + PLACED ( 120000 200000 ) N ;", "END PINS",
              "SPECIALNETS 1 ;", "    - VDD ( * VDD ) + USE POWER",
              "      + ROUTED Metal1 480 + SHAPE FOLLOWPIN ( 0 0 ) ( 400000 0 ) ;", "END SPECIALNETS"]
    if with_nets:
        lines.append(f"NETS {len(nets) if declared is None else declared} ;")
        for name, pins, routing in nets:
            use = "CLOCK" if "clk" in name else "SIGNAL"
            lines.append(f"    - {name} {pins} + USE {use}{routing} ;")
        lines.append("END NETS")
    lines.append("END DESIGN")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def run(folder, first, second):
    lef = os.path.join(folder, "cells.lef")
    with open(lef, "w") as handle:
        handle.write(LEF)
    return subprocess.run([sys.executable, SCRIPT, first, second, "--lef", lef],
                          capture_output=True, text=True)


def row(output, title):
    for line in output.splitlines():
        if line.startswith(title):
            return [float(value) for value in re.findall(r"[-+]?\d+\.\d+", line[len(title):])]
    raise AssertionError(f"no row {title}")


def test_side_by_side_table(tmp_path):
    # A thousand times the test design's size, so that the table's metres
    # show its lengths in um
    base = write_def(tmp_path / "base.def", nets=design_nets(10 ** 6), scale=10 ** 6)
    other = write_def(tmp_path / "other.def", nets=design_nets(10 ** 6, decode_extra=20), scale=10 ** 6)
    result = run(str(tmp_path), str(base), str(other))
    assert result.returncode == 0, result.stderr
    out = result.stdout

    assert row(out, "Lane buses") == [0.210, 25.3, 0.210, 24.7, 0.0, 0.0]
    assert row(out, "ROM decoder and sequencer") == [0.320, 38.6, 0.340, 40.0, 0.020, 100.0]
    assert row(out, "Clock trees (clk, pclk)")[0] == 0.200
    assert row(out, "Scan, enable and reset")[0] == 0.080
    assert row(out, "All nets") == [0.830, 100.0, 0.850, 100.0, 0.020, 100.0]
    assert row(out, "Metal5") == [0.120, 0.140, 0.020]
    assert "9 nets, 3 clock nets, 1 ROM cone cells" in out


def test_lengths_by_class_in_um(tmp_path):
    sys.path.insert(0, HERE)
    import wire_classes

    lef = tmp_path / "cells.lef"
    lef.write_text(LEF)
    directions, sizes = wire_classes.read_lefs([str(lef)])
    result = wire_classes.measure(str(write_def(tmp_path / "base.def")), directions, sizes)
    microns = {key: round(value * 1e6, 3) for key, value in result["class"].items() if value}
    assert microns == {"clock": 200.0, "lane bus": 210.0, "sequencer": 320.0, "scan": 80.0, "other": 20.0}
    assert result["count"]["lane bus"] == 2
    assert result["clocks"] == 3
    assert round(result["layer"]["Metal5"] * 1e6, 3) == 120.0
    assert round(result["region"][("east lanes", "south band")] * 1e6, 3) == 30.0 + 20.0
    assert round(result["region"][("east lanes", "SRAM rows")] * 1e6, 3) == 20.0 + 50.0


def test_fails_without_nets(tmp_path):
    bad = write_def(tmp_path / "bad.def", with_nets=False)
    result = run(str(tmp_path), str(write_def(tmp_path / "base.def")), str(bad))
    assert result.returncode == 1
    assert "has no NETS section" in result.stderr


def test_fails_on_net_count(tmp_path):
    bad = write_def(tmp_path / "bad.def", declared=len(NETS) + 1)
    result = run(str(tmp_path), str(write_def(tmp_path / "base.def")), str(bad))
    assert result.returncode == 1
    assert f"declares {len(NETS) + 1} nets and holds {len(NETS)}" in result.stderr


@pytest.mark.parametrize("piece, message", [
    ("Metal2 ( 1000 1000 ) ( 2000 2000 )", "diagonal route"),
    ("Metal2 ( 1000 1000 ) VIRTUAL ( 2000 1000 )", "unparsed route"),
    ("Metal2 ( 1000 1000 ) Via1_XY ( 2000 1000 )", "unparsed route"),
])
def test_fails_on_unparsed_route(tmp_path, piece, message):
    broken = [(name, pins, routing + ("\n      NEW " + piece if name == "front" else ""))
              for name, pins, routing in NETS]
    bad = write_def(tmp_path / "bad.def", nets=broken)
    result = run(str(tmp_path), str(write_def(tmp_path / "base.def")), str(bad))
    assert result.returncode == 1
    assert message in result.stderr and "front" in result.stderr

#!/usr/bin/env python3
# ============================================================================
# measure.py    Layout and timing figures beyond sign-off
# ============================================================================

import argparse
import fnmatch
import os
import re
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
BUILD = os.path.join(ROOT, "build", "talca_ve")
PDK_ROOT = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT = os.path.join(PDK_ROOT, "ihp-sg13g2")

START_UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 0.5
OUTLINE_ASPECT = 3.0
ASPECT_TOLERANCE = 0.05
NORTH_PORTS = ["smp_*"]

# TopMetal2's wide-line rule, held on TopMetal1 because the block's straps
# are there and TopMetal2 is left to the chip.
WIDE_LINE_UM = 5.0
WIDE_SPACE_UM = 5.0
PARALLEL_RUN_UM = 50.0

DAMPING_SLACK_NS = 1.0
DAMPING_SOURCES = ["*trial_cost_q*", "*saved_cost_q*"]
CLOCKS = ["clk", "pclk"]

FLOORPLAN_LINE = re.compile(
    r"^Core ([\d.]+) x ([\d.]+) um, cells ([\d.]+) um2, macros ([\d.]+) um2, utilization ([\d.]+)%\s*$",
    re.MULTILINE)


class Unparsed(Exception):
    pass


class Figures:

    def __init__(self):
        self.rows = []

    def add(self, name, value, unit, limit, passed):
        status = "INFO" if passed is None else ("PASS" if passed else "FAIL")
        text = value if isinstance(value, str) else "%.3f" % value
        self.rows.append((status, name, text, unit, limit))

    def fail(self, name, reason):
        self.rows.append(("FAIL", name, "-", "", reason))

    def report(self):
        for status, name, value, unit, limit in self.rows:
            print("%-4s  %-34s %12s %-4s  %s" % (status, name, value, unit, limit))
        failed = sum(1 for row in self.rows if row[0] == "FAIL")
        print("VERDICT %s: %d figures, %d failed" % ("FAIL" if failed else "PASS", len(self.rows), failed))
        return 1 if failed else 0


# ----------------------------------------------------------------------------
# DEF and LEF
# ----------------------------------------------------------------------------

PIN_ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def section(text, name):
    match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.MULTILINE | re.DOTALL)
    if not match:
        raise Unparsed("no %s section" % name)
    return [statement.strip() for statement in match.group(1).split(";") if statement.strip()]


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;",
                    text, re.MULTILINE)
    if not units or not die:
        raise Unparsed("%s has no UNITS or rectangular DIEAREA" % path)
    scale = float(units.group(1))
    design = {
        "die": tuple(int(value) / scale for value in die.groups()),
        "rows": [],
        "components": [],
        "pins": [],
    }

    for match in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)", text, re.MULTILINE):
        site, x, y, count_x, count_y, step_x, step_y = match.groups()
        design["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x), int(step_x) / scale))

    for statement in section(text, "COMPONENTS"):
        words = statement.split()
        if len(words) >= 3 and words[0] == "-":
            design["components"].append((words[1], words[2]))

    for statement in section(text, "PINS"):
        name = re.match(r"-\s+(\S+)", statement)
        if not name:
            continue
        use = re.search(r"\+\s*USE\s+(\w+)", statement)
        special = re.search(r"\+\s*SPECIAL\b", statement)
        shapes = []
        # Each port has its own layer shapes and placement
        for port in re.split(r"\+\s*PORT\b", statement):
            place = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", port)
            if not place:
                continue
            origin_x, origin_y = int(place.group(1)), int(place.group(2))
            rotate = PIN_ORIENTATIONS[place.group(3)]
            for layer in re.finditer(r"\+\s*LAYER\s+(\S+)(?:\s+\w+\s+\d+)*\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                                     r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", port):
                corners = [rotate(int(layer.group(2)), int(layer.group(3))),
                           rotate(int(layer.group(4)), int(layer.group(5)))]
                xs = sorted(origin_x + corner[0] for corner in corners)
                ys = sorted(origin_y + corner[1] for corner in corners)
                shapes.append((xs[0] / scale, ys[0] / scale, xs[1] / scale, ys[1] / scale))
        design["pins"].append({
            "name": name.group(1).replace("\\", ""),
            "signal": not special and (use is None or use.group(1) in ("SIGNAL", "CLOCK", "RESET", "SCAN")),
            "shapes": shapes,
        })
    return design


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if (len(words) == 2 and words[0] == "SITE") or (len(words) >= 2 and words[0] == "MACRO"):
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                elif name and len(words) >= 2 and words[0] == "END" and words[1] == name:
                    name = None
    return sizes


# ----------------------------------------------------------------------------
# Floorplan figures
# ----------------------------------------------------------------------------

def utilization_from_log(path):
    with open(path) as handle:
        matches = FLOORPLAN_LINE.findall(handle.read())
    if len(matches) != 1:
        raise Unparsed("%s holds %d floorplan summaries, expected one" % (path, len(matches)))
    return float(matches[0][4])


def utilization_from_def(path, lef_paths):
    design = read_def(path)
    sizes = read_lef_sizes(lef_paths)
    if not design["rows"]:
        raise Unparsed("%s has no rows" % path)
    needed = {row[0] for row in design["rows"]} | {master for _, master in design["components"]}
    unknown = sorted(needed - set(sizes))
    if unknown:
        raise Unparsed("no LEF size for %s" % ", ".join(unknown[:5]))

    # Rows cut around the macros leave holes, so the core is their bounding box.
    low_x = min(row[1] for row in design["rows"])
    low_y = min(row[2] for row in design["rows"])
    high_x = max(row[1] + row[3] * row[4] for row in design["rows"])
    high_y = max(row[2] + sizes[row[0]][1] for row in design["rows"])
    core_area = (high_x - low_x) * (high_y - low_y)
    area = sum(sizes[master][0] * sizes[master][1] for _, master in design["components"]
               if not re.search(r"fill|decap|tap", master))
    return 100.0 * area / core_area


def measure_floorplan(figures, args):
    name = "utilization_first_floorplan_pct"
    start = args.start_utilization_pct
    limit = "%.1f +- %.1f" % (start, UTILIZATION_TOLERANCE_PCT)
    try:
        if args.floorplan_log and os.path.isfile(args.floorplan_log):
            value = utilization_from_log(args.floorplan_log)
        elif args.floorplan_def and os.path.isfile(args.floorplan_def):
            value = utilization_from_def(args.floorplan_def, args.lef or default_lefs())
        else:
            raise Unparsed("neither a floorplan log nor a floorplan DEF")
    except (Unparsed, OSError) as error:
        figures.fail(name, str(error))
        return
    figures.add(name, value, "%", limit, abs(value - start) <= UTILIZATION_TOLERANCE_PCT)


def default_lefs():
    paths = [os.path.join(KIT, "libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef"),
             os.path.join(KIT, "libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"),
             os.path.join(KIT, "libs.ref/sg13g2_sram/lef", (os.environ.get("SRAM_MASTER") or "RM_IHPSG13_1P_512x64_c2_bm_bist") + ".lef")]
    return [path for path in paths if os.path.isfile(path)]


def measure_outline(figures, design, die_height=None):
    low_x, low_y, high_x, high_y = design["die"]
    width, height = high_x - low_x, high_y - low_y
    if height <= 0 or width <= 0:
        figures.fail("outline_aspect", "empty die")
        return
    if die_height is not None:
        figures.add("outline_height_um", height, "um", "%.2f, the neighbours' strip" % die_height,
                    abs(height - die_height) <= 0.005)
        return
    aspect = width / height
    figures.add("outline_aspect", aspect, "", "%.1f +- %d%%, long edges north and south"
                % (OUTLINE_ASPECT, 100 * ASPECT_TOLERANCE),
                abs(aspect / OUTLINE_ASPECT - 1.0) <= ASPECT_TOLERANCE)


def pin_edges(shape, die):
    low_x, low_y, high_x, high_y = die
    edges = set()
    if abs(shape[3] - high_y) < 1e-6:
        edges.add("north")
    if abs(shape[1] - low_y) < 1e-6:
        edges.add("south")
    if abs(shape[0] - low_x) < 1e-6:
        edges.add("west")
    if abs(shape[2] - high_x) < 1e-6:
        edges.add("east")
    return edges


def measure_pins(figures, design):
    counts = {"north": 0, "south": 0}
    faults = []
    for pin in design["pins"]:
        if not pin["signal"]:
            continue
        wanted = "north" if any(fnmatch.fnmatchcase(pin["name"], pattern) for pattern in NORTH_PORTS) else "south"
        edges = set()
        for shape in pin["shapes"]:
            edges |= pin_edges(shape, design["die"])
        if edges == {wanted}:
            counts[wanted] += 1
        else:
            faults.append("%s on %s" % (pin["name"], "/".join(sorted(edges)) or "no edge"))
    total = counts["north"] + counts["south"]
    if total == 0 and not faults:
        figures.fail("pin_sides", "no signal pins in the DEF")
        return
    detail = "smp_* north, all others south" if not faults else "; ".join(faults[:4])
    figures.add("pins_north", str(counts["north"]), "", "", None)
    figures.add("pins_south", str(counts["south"]), "", "", None)
    figures.add("pins_off_their_side", str(len(faults)), "", detail, not faults)


# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

def layer_numbers(map_path, layer_name):
    numbers = set()
    with open(map_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 4 and words[0] == layer_name and "NET" in words[1].split(","):
                numbers.add(int(words[2]))
    if len(numbers) != 1:
        raise Unparsed("%s gives %d layer numbers for %s" % (map_path, len(numbers), layer_name))
    return numbers.pop()


def metal_region(layout, top, number, db):
    region = db.Region()
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        # Drawing, pin and fill shapes are metal; text and abstract layers are not.
        if info.layer == number and info.datatype in (0, 2, 22):
            region.insert(top.begin_shapes_rec(index))
    return region.merged()


def count_shapes(layout, top, number):
    count = 0
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == number:
            iterator = top.begin_shapes_rec(index)
            while not iterator.at_end():
                count += 1
                iterator.next()
    return count


def measure_gds(figures, gds_path, map_path):
    try:
        import klayout.db as db
    except ImportError:
        figures.fail("topmetal2_shapes", "KLayout's Python module is missing, run with PYTHON_EXE")
        figures.fail("topmetal1_wide_space_violations", "KLayout's Python module is missing")
        return
    try:
        if not os.path.isfile(gds_path):
            raise Unparsed("missing GDS %s" % gds_path)
        topmetal1 = layer_numbers(map_path, "TopMetal1")
        topmetal2 = layer_numbers(map_path, "TopMetal2")
        layout = db.Layout()
        layout.read(gds_path)
        top = layout.cell("talca_ve")
        if top is None:
            tops = layout.top_cells()
            if len(tops) != 1:
                raise Unparsed("%s has no cell talca_ve and %d top cells" % (gds_path, len(tops)))
            top = tops[0]
    except (Unparsed, OSError, RuntimeError) as error:
        figures.fail("topmetal2_shapes", str(error))
        figures.fail("topmetal1_wide_space_violations", str(error))
        return

    shapes = count_shapes(layout, top, topmetal2)
    figures.add("topmetal2_shapes", str(shapes), "", "0, left to the chip", shapes == 0)

    metal = metal_region(layout, top, topmetal1, db)
    if metal.is_empty():
        figures.fail("topmetal1_wide_space_violations", "no TopMetal1 shapes, so no power grid")
        return

    # Opening by half the width keeps exactly the parts wider than the limit.
    half = int(round(WIDE_LINE_UM / 2 / layout.dbu)) + 1
    wide = metal.sized(-half).sized(half) & metal
    pairs = metal.space_check(int(round(WIDE_SPACE_UM / layout.dbu)), False, db.Metrics.Projection, None,
                              int(round(PARALLEL_RUN_UM / layout.dbu)), None)
    violations = []
    for pair in pairs.each():
        for edge in (pair.first, pair.second):
            if not wide.interacting(db.Region(edge.bbox().enlarged(1, 1))).is_empty():
                violations.append(pair)
                break

    if violations:
        center = violations[0].bbox().center()
        detail = "first near (%.1f, %.1f) um" % (center.x * layout.dbu, center.y * layout.dbu)
    else:
        detail = "%d wide parts, %.1f um apart over runs of %.0f um" % (
            wide.count(), WIDE_SPACE_UM, PARALLEL_RUN_UM)
    figures.add("topmetal1_wide_space_violations", str(len(violations)), "", detail, not violations)


# ----------------------------------------------------------------------------
# Timing reports
# ----------------------------------------------------------------------------

NUMBER = r"(-?\d+(?:\.\d+)?)"


def parse_clock_reports(text):
    """Latency and skew sections per clock, as the timer prints them."""
    latency = {}
    skew = {}
    lines = text.splitlines()
    for index, line in enumerate(lines):
        clock = re.match(r"^Clock (\S+)\s*$", line)
        if not clock:
            continue
        name = clock.group(1)
        block = []
        for following in lines[index + 1:]:
            if re.match(r"^Clock \S+\s*$", following):
                break
            block.append(following)
            if re.search(r"\bsetup skew\s*$|\bhold skew\s*$", following):
                break
        body = "\n".join(block)
        if block and block[0].strip() == "rise -> rise":
            rise = body.split("fall -> fall")[0]
            match = re.search(r"^\s*%s\s+%s\s+latency\s*$" % (NUMBER, NUMBER), rise, re.MULTILINE)
            if match:
                latency[name] = (float(match.group(1)), float(match.group(2)))
        else:
            terms = {}
            for term in ("source latency", "target latency", "clock uncertainty", "CRPR", "setup skew"):
                match = re.search(r"^\s*%s\s+%s\b" % (NUMBER, term), body, re.MULTILINE)
                if match:
                    terms[term] = float(match.group(1))
            if len(terms) < 5:
                continue
            # The printed total holds the uncertainty, which is no part of the tree's skew.
            tree_skew = terms["source latency"] + terms["target latency"] + terms["CRPR"]
            if abs(tree_skew + terms["clock uncertainty"] - terms["setup skew"]) > 0.0015:
                continue
            skew[name] = tree_skew
    return latency, skew


def measure_clocks(figures, report_path, max_skew, max_insertion):
    try:
        with open(report_path) as handle:
            text = handle.read()
    except OSError as error:
        for clock in CLOCKS:
            figures.fail("clock_skew_%s_ns" % clock, str(error))
            figures.fail("insertion_delay_%s_ns" % clock, str(error))
        return
    latency, skew = parse_clock_reports(text)
    for clock in CLOCKS:
        if clock in latency:
            value = latency[clock][1]
            limit = "at most %.3f" % max_insertion if max_insertion is not None else "no limit set"
            figures.add("insertion_delay_%s_ns" % clock, value, "ns", limit,
                        None if max_insertion is None else value <= max_insertion)
        else:
            figures.fail("insertion_delay_%s_ns" % clock, "no latency section for %s" % clock)
        if clock in skew:
            value = skew[clock]
            limit = "at most %.3f" % max_skew if max_skew is not None else "no limit set"
            figures.add("clock_skew_%s_ns" % clock, value, "ns", limit,
                        None if max_skew is None else value <= max_skew)
        else:
            figures.fail("clock_skew_%s_ns" % clock, "no skew section for %s" % clock)


def parse_damping_report(text):
    start = re.search(r"^Startpoint:\s+(\S+)", text, re.MULTILINE)
    end = re.search(r"^Endpoint:\s+(\S+)", text, re.MULTILINE)
    corner = re.search(r"^Corner:\s+(\S+)", text, re.MULTILINE)
    slack = re.search(r"^\s*%s\s+slack \((MET|VIOLATED)\)\s*$" % NUMBER, text, re.MULTILINE)
    if not (start and end and corner and slack):
        raise Unparsed("no complete path: start, end, corner and slack are needed")
    if not any(fnmatch.fnmatchcase(start.group(1), pattern) for pattern in DAMPING_SOURCES):
        raise Unparsed("path starts at %s, not at a cost register" % start.group(1))
    if corner.group(1) != "slow":
        raise Unparsed("path is timed at the %s corner" % corner.group(1))
    value = float(slack.group(1))
    if (value < 0) != (slack.group(2) == "VIOLATED"):
        raise Unparsed("slack %.3f is marked %s" % (value, slack.group(2)))

    # The endpoint table, where present, must agree with the worst path.
    table = re.findall(r"^\S+\s+\(\S+\)\s+%s\s+%s\s+%s \((?:MET|VIOLATED)\)\s*$" % (NUMBER, NUMBER, NUMBER),
                       text, re.MULTILINE)
    if table and abs(min(float(row[2]) for row in table) - value) > 0.0015:
        raise Unparsed("endpoint table's worst slack differs from the path's")
    return value, start.group(1), end.group(1)


def measure_damping(figures, report_path, least_ns):
    name = "damping_loop_slack_slow_ns"
    try:
        with open(report_path) as handle:
            value, start, end = parse_damping_report(handle.read())
    except (Unparsed, OSError) as error:
        figures.fail(name, str(error))
        return
    figures.add(name, value, "ns", "at least %g" % least_ns, value >= least_ns)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Measure the layout figures that sign-off does not.")
    parser.add_argument("def_file", metavar="DEF", help="final layout")
    parser.add_argument("gds", help="final GDS")
    parser.add_argument("--timing-report", required=True, help="stage timing report with clock latency and skew")
    parser.add_argument("--damping-report", required=True, help="damping loop path report")
    parser.add_argument("--damping-least-ns", type=float, default=DAMPING_SLACK_NS,
                        help="least damping loop slack; the ECO revision needs only a non-negative one")
    parser.add_argument("--floorplan-log", default=os.path.join(BUILD, "logs", "floorplan.log"))
    parser.add_argument("--floorplan-def", help="first floorplan, used where the log has no summary")
    parser.add_argument("--lef", nargs="*", help="LEF files with cell and site sizes")
    parser.add_argument("--layer-map", default=os.path.join(KIT, "libs.tech/klayout/tech/sg13g2.map"))
    parser.add_argument("--die-height-um", type=float,
                        help="die height that the outline keeps in place of the aspect ratio")
    parser.add_argument("--start-utilization-pct", type=float, default=START_UTILIZATION_PCT,
                        help="utilization that the first floorplan was sized for")
    parser.add_argument("--max-skew-ns", type=float)
    parser.add_argument("--max-insertion-ns", type=float)
    args = parser.parse_args(argv)

    figures = Figures()
    measure_floorplan(figures, args)
    try:
        design = read_def(args.def_file)
    except (Unparsed, OSError) as error:
        figures.fail("outline_aspect", str(error))
        figures.fail("pins_off_their_side", str(error))
    else:
        measure_outline(figures, design, args.die_height_um)
        measure_pins(figures, design)
    measure_gds(figures, args.gds, args.layer_map)
    measure_clocks(figures, args.timing_report, args.max_skew_ns, args.max_insertion_ns)
    measure_damping(figures, args.damping_report, args.damping_least_ns)
    return figures.report()


if __name__ == "__main__":
    sys.exit(main())

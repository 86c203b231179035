#!/usr/bin/env python3
# ============================================================================
# area_report.py    Cell area by kind and row density by region
# ============================================================================

import argparse
import collections
import os
import re
import sys

KIT_LEFS = ["sg13g2_stdcell.lef", "RM_IHPSG13_1P_512x64_c2_bm_bist.lef"]

KINDS = [
    ("logic",        "other logic"),
    ("flops",        "flops"),
    ("clock gates",  "clock gates"),
    ("synthesis",    "synthesis buffers"),
    ("repair",       "repair buffers"),
    ("hold",         "hold cells"),
    ("clock tree",   "clock tree"),
    ("ties",         "ties"),
    ("antenna",      "antenna diodes"),
]
APART = [("fill", "fill and decap"), ("sram", "SRAMs")]

HEADER_STATEMENTS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW",
                     "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY"}
SKIPPED_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "STYLES", "NONDEFAULTRULES", "REGIONS", "PINS",
                    "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "SCANCHAINS", "GROUPS"}
NET_OPTIONS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "SHIELDNET", "ORIGINAL",
               "FREQUENCY"}
NET_WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
COMPONENT_OPTIONS = {"SOURCE", "WEIGHT", "REGION", "EEQMASTER"}
PLACEMENTS = {"PLACED", "FIXED", "COVER"}
TURNED = {"E", "W", "FE", "FW"}


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise ReportError(f"LEF {path} is missing")
        macro = site = pin = None
        skipping = False
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if skipping:
                    skipping = words != ["END", "PROPERTYDEFINITIONS"]
                elif macro is None and site is None:
                    if key == "PROPERTYDEFINITIONS":
                        skipping = True
                    elif key == "MACRO" and len(words) == 2:
                        macro = words[1]
                        masters[macro] = {"class": None, "size": None, "pins": {}}
                    elif key == "SITE" and len(words) == 2:
                        site = words[1]
                elif site is not None:
                    if key == "SIZE":
                        sites[site] = (float(words[1]), float(words[3]))
                    elif key == "END" and words[1:2] == [site]:
                        site = None
                elif pin is not None:
                    if key == "DIRECTION":
                        masters[macro]["pins"][pin] = words[1]
                    elif key == "END" and words[1:2] == [pin]:
                        pin = None
                elif key == "CLASS":
                    masters[macro]["class"] = words[1]
                elif key == "SIZE":
                    masters[macro]["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN":
                    pin = words[1]
                    masters[macro]["pins"].setdefault(pin, "INPUT")
                elif key == "END" and words[1:2] == [macro]:
                    macro = None
    return masters, sites


def unescape(name):
    return name.replace("\\", "")


def parse_component(words, units, where):
    if len(words) < 3 or words[0] != "-":
        raise ReportError(f"{where}: unparsed component statement")
    component = {"master": words[2], "location": None}
    position = 3
    while position < len(words):
        if words[position] != "+" or position + 1 >= len(words):
            raise ReportError(f"{where}: unparsed component statement")
        keyword = words[position + 1]
        if keyword in PLACEMENTS:
            shape = words[position + 2:position + 7]
            if (len(shape) < 5 or shape[0] != "(" or shape[3] != ")"
                    or not re.fullmatch(r"-?\d+", shape[1]) or not re.fullmatch(r"-?\d+", shape[2])):
                raise ReportError(f"{where}: unparsed placement of {words[1]}")
            component["location"] = (int(shape[1]) / units, int(shape[2]) / units, shape[4])
            position += 7
        elif keyword == "UNPLACED":
            position += 2
        elif keyword in COMPONENT_OPTIONS and position + 2 < len(words):
            position += 3
        else:
            raise ReportError(f"{where}: unparsed component keyword {keyword}")
    return unescape(words[1]), component


def read_def(path, masters, sites):
    """Read the header, ROWs, COMPONENTS and NETS of a DEF, and skip the
    other sections whole. Every line of the parts read must parse.

    From NETS only the connections and USE are kept. A net is taken as a
    clock net when it is marked USE CLOCK or is named clknet_*, and each
    component is marked when an output pin drives a clock net, when an input
    sits on one and when any output is connected at all."""
    if not os.path.isfile(path):
        raise ReportError(f"DEF {path} is missing")
    design = {"path": path, "units": None, "die": None, "rows": [], "components": {},
              "drives_clock": set(), "clock_load": set(), "output_connected": set()}
    section = None
    statement = []
    net = None
    declared = {}
    counted = collections.Counter()
    ended = False

    number = 0
    try:
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                text = line.strip()
                where = f"{path}:{number}"
                if not text or text.startswith("#"):
                    continue
                if ended:
                    raise ReportError(f"{where}: text after END DESIGN")

                # Sections skipped whole
                if section in SKIPPED_SECTIONS:
                    if text == f"END {section}":
                        section = None
                    continue

                # Components
                if section == "COMPONENTS":
                    if text == "END COMPONENTS":
                        if statement:
                            raise ReportError(f"{where}: component statement without ;")
                        section = None
                        continue
                    statement.append(text)
                    if text.endswith(";"):
                        words = " ".join(statement)[:-1].replace("(", " ( ").replace(")", " ) ").split()
                        name, component = parse_component(words, design["units"], where)
                        master = component["master"]
                        if master not in masters or masters[master]["size"] is None:
                            raise ReportError(f"{where}: component {name} has master {master} with no LEF size")
                        if component["location"] is None:
                            raise ReportError(f"{where}: component {name} is not placed")
                        design["components"][name] = component
                        counted["COMPONENTS"] += 1
                        statement = []
                    continue

                # Nets
                if section == "NETS":
                    if text == "END NETS":
                        if net is not None:
                            raise ReportError(f"{where}: net statement without ;")
                        section = None
                        continue
                    finished = text.endswith(";")
                    words = (text[:-1] if finished else text).split()
                    if net is None:
                        if len(words) < 2 or words[0] != "-":
                            raise ReportError(f"{where}: unparsed line in NETS")
                        net = {"name": unescape(words[1]), "use": None, "connections": [], "mode": "head"}
                        words = words[2:]
                    elif words[0] in ("NEW", "(") and net["mode"] == "wiring":
                        words = []
                    elif not (words[0] == "+" or (words[0] == "(" and net["mode"] == "head")):
                        raise ReportError(f"{where}: unparsed line in NETS")
                    position = 0
                    while position < len(words):
                        if words[position] == "(" and net["mode"] == "head":
                            if position + 3 >= len(words) or words[position + 3] != ")":
                                raise ReportError(f"{where}: unparsed connection of net {net['name']}")
                            net["connections"].append((unescape(words[position + 1]), words[position + 2]))
                            position += 4
                        elif words[position] == "+" and position + 1 < len(words):
                            keyword = words[position + 1]
                            if keyword in NET_WIRING:
                                net["mode"] = "wiring"
                                break
                            if keyword not in NET_OPTIONS or position + 2 >= len(words):
                                raise ReportError(f"{where}: unparsed net keyword {keyword}")
                            if keyword == "USE":
                                net["use"] = words[position + 2]
                            net["mode"] = "options"
                            position += 3
                        else:
                            raise ReportError(f"{where}: unparsed line in NETS")
                    if finished:
                        mark_net(design, net, masters, where)
                        counted["NETS"] += 1
                        net = None
                    continue

                # Header and section starts
                words = text.replace("(", " ( ").replace(")", " ) ").split()
                key = words[0]
                if text == "END DESIGN":
                    ended = True
                elif key in ("COMPONENTS", "NETS") or key in SKIPPED_SECTIONS:
                    if key in ("COMPONENTS", "NETS"):
                        if design["units"] is None:
                            raise ReportError(f"{where}: {key} before UNITS")
                        if not re.fullmatch(r"\w+ \d+ ;", text):
                            raise ReportError(f"{where}: unparsed section start")
                        declared[key] = int(words[1])
                    section = key
                elif key == "UNITS":
                    match = re.fullmatch(r"UNITS DISTANCE MICRONS (\d+) ;", text)
                    if not match:
                        raise ReportError(f"{where}: unparsed UNITS")
                    design["units"] = float(match.group(1))
                elif key == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    if len(points) < 2 or not text.endswith(";") or design["units"] is None:
                        raise ReportError(f"{where}: unparsed DIEAREA")
                    xs, ys = [float(x) for x, _ in points], [float(y) for _, y in points]
                    design["die"] = tuple(v / design["units"] for v in (min(xs), min(ys), max(xs), max(ys)))
                elif key == "ROW":
                    design["rows"].append(parse_row(text, design["units"], sites, where))
                elif key in HEADER_STATEMENTS:
                    if not text.endswith(";"):
                        raise ReportError(f"{where}: unparsed {key} statement")
                else:
                    raise ReportError(f"{where}: unparsed line")
    except (ValueError, IndexError):
        raise ReportError(f"{path}:{number}: unparsed line") from None

    # Completeness
    if not ended:
        raise ReportError(f"{path}: no END DESIGN, the DEF is cut short")
    for key in ("COMPONENTS", "NETS"):
        if key not in declared:
            raise ReportError(f"{path}: no {key} section")
        if counted[key] != declared[key]:
            raise ReportError(f"{path}: {key} declares {declared[key]} statements but holds {counted[key]}")
    if design["die"] is None:
        raise ReportError(f"{path}: no DIEAREA")
    if not design["rows"]:
        raise ReportError(f"{path}: no ROW statements")
    return design


def parse_row(text, units, sites, where):
    match = re.fullmatch(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)"
                         r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;", text)
    if not match or units is None:
        raise ReportError(f"{where}: unparsed ROW")
    site, orientation = match.group(1), match.group(4)
    if site not in sites:
        raise ReportError(f"{where}: row site {site} has no LEF size")
    width, height = sites[site]
    if orientation in TURNED:
        width, height = height, width
    x, y = int(match.group(2)) / units, int(match.group(3)) / units
    across, up = int(match.group(5) or 1), int(match.group(6) or 1)
    step_x, step_y = (int(match.group(7) or 0) / units, int(match.group(8) or 0) / units)
    return (x, y, x + (across - 1) * step_x + width, y + (up - 1) * step_y + height)


def mark_net(design, net, masters, where):
    clock = net["use"] == "CLOCK" or net["name"].startswith("clknet_")
    for instance, pin in net["connections"]:
        if instance == "PIN":
            continue
        component = design["components"].get(instance)
        if component is None:
            raise ReportError(f"{where}: net {net['name']} connects unknown component {instance}")
        pins = masters.get(component["master"], {}).get("pins", {})
        if pin not in pins:
            raise ReportError(f"{where}: net {net['name']} connects pin {pin}, not on {component['master']}")
        if pins[pin] == "OUTPUT":
            design["output_connected"].add(instance)
            if clock:
                design["drives_clock"].add(instance)
        elif clock:
            design["clock_load"].add(instance)


def read_netlist(path, masters):
    if not os.path.isfile(path):
        raise ReportError(f"netlist {path} is missing")
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    instances = {}
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        key = statement.split()[0]
        if key in ("module", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"):
            continue
        match = re.fullmatch(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)", statement, re.S)
        if not match:
            raise ReportError(f"{path}: unparsed statement '{statement[:60]}'")
        master, name = match.group(1), match.group(2).lstrip("\\")
        if master not in masters or masters[master]["size"] is None:
            raise ReportError(f"{path}: instance {name} has master {master} with no LEF size")
        instances[name] = master
    if not instances:
        raise ReportError(f"{path}: no cell instances found")
    return instances


# ----------------------------------------------------------------------------
# Kinds
# ----------------------------------------------------------------------------

def kind_of_master(master, masters):
    if masters[master]["class"] == "BLOCK":
        return "sram"
    for kind, pattern in [("fill", r"sg13g2_(fill|decap)_\w+"),
                          ("antenna", r"sg13g2_antenna\w*"),
                          ("ties", r"sg13g2_tie(hi|lo)"),
                          ("hold", r"sg13g2_dlygate\w+"),
                          ("clock gates", r"sg13g2_s?lgcp_\w+"),
                          ("flops", r"sg13g2_(s?df|dl[hl])\w+"),
                          ("buffer", r"sg13g2_(buf|inv)_\w+")]:
        if re.fullmatch(pattern, master):
            return kind
    return "logic"


def layout_kind(name, master, masters, design, synthesized):
    """Kind of one placed component.

    A buffer or inverter is clock tree when its output drives a clock net
    (USE CLOCK or clknet_*), or when it is a dummy load with an input on a
    clock net and no output connected. This finds the SRAM clock buffers
    too, which carry no clkbuf_ name. Clock gates stay clock gates though
    they drive clock nets. Other buffers and inverters count as repair
    buffers when their instance name is not in the synthesized netlist and
    as synthesis buffers when it is. Without a netlist every one of them
    counts as repair buffer."""
    kind = kind_of_master(master, masters)
    if kind != "buffer":
        return kind
    if name in design["drives_clock"] or (name in design["clock_load"] and name not in design["output_connected"]):
        return "clock tree"
    if synthesized is not None and name in synthesized:
        return "synthesis"
    return "repair"


def netlist_kind(name, master, masters):
    """Kind of one synthesized instance. The netlist has no clock tree
    unless it holds cells named clkbuf_* or clkload*, and every other
    buffer or inverter in it is a synthesis buffer."""
    kind = kind_of_master(master, masters)
    if kind != "buffer":
        return kind
    if name.startswith(("clkbuf_", "clkload")):
        return "clock tree"
    return "synthesis"


def cell_area(master, masters):
    width, height = masters[master]["size"]
    return width * height


def tally(instances, masters, kind_for):
    cells = collections.Counter()
    area = collections.Counter()
    for name, master in instances:
        kind = kind_for(name, master)
        cells[kind] += 1
        area[kind] += cell_area(master, masters)
    return cells, area


# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    x, y, orientation = component["location"]
    if orientation in TURNED:
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0.0


def derive_regions(design, srams):
    """Regions between and around the SRAMs.

    SRAMs are sorted west to east and the widest gap between two of them is
    the centre column. On either side the SRAMs pair into lanes from the
    die edge inwards, so the gap inside a pair is the lane channel and the
    gap between pairs a lane gap. The columns span the SRAMs' height, and
    the north and south bands run the die's full width above and below."""
    if not srams:
        raise ReportError(f"{design['path']}: no SRAMs found, regions cannot be derived")
    boxes = sorted(srams.values())
    for west, east in zip(boxes, boxes[1:]):
        if east[0] < west[2]:
            raise ReportError(f"{design['path']}: SRAMs overlap in x, columns cannot be derived")
    if len(boxes) < 2:
        raise ReportError(f"{design['path']}: one SRAM gives no centre column")
    gaps = [east[0] - west[2] for west, east in zip(boxes, boxes[1:])]
    centre = gaps.index(max(gaps))
    if (centre + 1) % 2 or (len(boxes) - centre - 1) % 2:
        raise ReportError(f"{design['path']}: SRAMs west or east of the centre column do not pair into lanes")

    die_west, die_south, die_east, die_north = design["die"]
    bottom = min(box[1] for box in boxes)
    top = max(box[3] for box in boxes)
    regions = [("south band", (die_west, die_south, die_east, bottom))]
    if boxes[0][0] > die_west:
        regions.append(("west strip", (die_west, bottom, boxes[0][0], top)))
    for index, (west, east) in enumerate(zip(boxes, boxes[1:])):
        lane = index // 2
        if index == centre:
            label = "centre column"
        elif index % 2 == 0:
            label = f"lane {lane} channel"
        else:
            label = f"lane gap {lane}-{lane + 1}"
        regions.append((label, (west[2], bottom, east[0], top)))
    if boxes[-1][2] < die_east:
        regions.append(("east strip", (boxes[-1][2], bottom, die_east, top)))
    regions.append(("north band", (die_west, top, die_east, die_north)))
    return regions


def region_densities(design, masters, regions, srams):
    """Row and cell area in each region.

    Rows are clipped to the region and any part under an SRAM is taken off.
    Cells count by overlap, so a cell across a border is split between the
    regions. Fill, decap and SRAMs are left out."""
    placed = [box_of(component, masters) for component in design["components"].values()
              if kind_of_master(component["master"], masters) not in ("fill", "sram")]
    figures = []
    for label, region in regions:
        rows = 0.0
        for row in design["rows"]:
            inside = overlap(row, region)
            if inside:
                clipped = (max(row[0], region[0]), max(row[1], region[1]),
                           min(row[2], region[2]), min(row[3], region[3]))
                inside -= sum(overlap(clipped, box) for box in srams.values())
            rows += inside
        cells = sum(overlap(box, region) for box in placed)
        figures.append((label, region, rows, cells))

    rows_total = sum(overlap(row, design["die"]) - sum(overlap(row, box) for box in srams.values())
                     for row in design["rows"])
    cells_total = sum((box[2] - box[0]) * (box[3] - box[1]) for box in placed)
    fill_total = sum(cell_area(component["master"], masters) for component in design["components"].values()
                     if kind_of_master(component["master"], masters) == "fill")
    return figures, rows_total, cells_total, fill_total


# ----------------------------------------------------------------------------
# Printing
# ----------------------------------------------------------------------------

def density(cells, rows):
    return f"{100.0 * cells / rows:>10.1f}" if rows > 0 else f"{'no rows':>10}"


def shown_kinds(with_netlist):
    labels = dict(KINDS)
    if not with_netlist:
        del labels["synthesis"]
        labels["repair"] = "buffers and inverters"
    return labels


def print_kinds(cells, area, labels):
    standard = sum(area[kind] for kind in labels)
    share = 100.0 / standard if standard else 0.0
    print(f"{'Kind':<24}{'Cells':>9}{'Area um2':>15}{'Share %':>10}")
    print("-" * 58)
    for kind, label in labels.items():
        print(f"{label:<24}{cells[kind]:>9,}{area[kind]:>15,.1f}{area[kind] * share:>10.1f}")
    print("-" * 58)
    print(f"{'standard cells':<24}{sum(cells[kind] for kind in labels):>9,}{standard:>15,.1f}{standard * share:>10.1f}")
    for kind, label in APART:
        print(f"{label:<24}{cells[kind]:>9,}{area[kind]:>15,.1f}")


def print_prefixes(instances, kinds, masters, kind):
    cells = collections.Counter()
    area = collections.Counter()
    for name, master in instances:
        if kinds[name] == kind:
            match = re.match(r"[A-Za-z]+", name)
            prefix = match.group(0) + "*" if match else "(numbered)"
            cells[prefix] += 1
            area[prefix] += cell_area(master, masters)
    print(f"{'Instance name':<24}{'Cells':>9}{'Area um2':>15}")
    print("-" * 48)
    for prefix, count in cells.most_common():
        print(f"{prefix:<24}{count:>9,}{area[prefix]:>15,.1f}")


def print_regions(figures, rows_total, cells_total, fill_total):
    print(f"{'Region':<18}{'x from':>9}{'x to':>9}{'y from':>9}{'y to':>9}"
          f"{'Rows um2':>14}{'Cells um2':>14}{'Density %':>10}")
    print("-" * 92)
    for label, (x0, y0, x1, y1), rows, cells in figures:
        print(f"{label:<18}{x0:>9.2f}{x1:>9.2f}{y0:>9.2f}{y1:>9.2f}{rows:>14,.1f}{cells:>14,.1f}{density(cells, rows)}")
    print("-" * 92)
    rows_in = sum(figure[2] for figure in figures)
    cells_in = sum(figure[3] for figure in figures)
    if abs(rows_total - rows_in) > 0.01 or abs(cells_total - cells_in) > 0.01:
        print(f"{'outside regions':<54}{rows_total - rows_in:>14,.1f}{cells_total - cells_in:>14,.1f}")
    print(f"{'all rows':<54}{rows_total:>14,.1f}{cells_total:>14,.1f}{density(cells_total, rows_total)}")
    if fill_total:
        covered = cells_total + fill_total
        print(f"{'cells and fill':<68}{covered:>14,.1f}{density(covered, rows_total)}")


def column_name(path, taken):
    name = os.path.basename(os.path.dirname(os.path.abspath(path))) or path
    return path if name in taken else name


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main(argv=None):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2")
    parser = argparse.ArgumentParser(description="Report cell area by kind and row density by region.")
    parser.add_argument("defs", nargs="+", metavar="DEF", help="placed or routed layouts")
    parser.add_argument("--netlist", help="synthesized netlist, to tell repair buffers from synthesis buffers "
                        "and to report its own area by kind")
    parser.add_argument("--lef", action="append",
                        help="LEF files for cell sizes and pins (default: the kit's cells and SRAM)")
    parser.add_argument("--no-regions", action="store_true", help="report area by kind only")
    args = parser.parse_args(argv)

    try:
        masters, sites = read_lefs(args.lef or [os.path.join(platform, "lef", name) for name in KIT_LEFS])
        synthesized = read_netlist(args.netlist, masters) if args.netlist else None
        labels = shown_kinds(synthesized is not None)
        columns = []

        # Synthesized netlist
        if synthesized is not None:
            cells, area = tally(synthesized.items(), masters,
                                lambda name, master: netlist_kind(name, master, masters))
            print(f"Synthesized netlist {args.netlist} (no placement)")
            print()
            print_kinds(cells, area, labels)
            print()
            print()
            columns.append(("synthesis", area, None))

        # Layouts
        for path in args.defs:
            design = read_def(path, masters, sites)
            instances = [(name, component["master"]) for name, component in design["components"].items()]
            kinds = {name: layout_kind(name, master, masters, design, synthesized) for name, master in instances}
            cells, area = tally(instances, masters, lambda name, master: kinds[name])
            srams = {name: box_of(component, masters) for name, component in design["components"].items()
                     if masters[component["master"]]["class"] == "BLOCK"}
            west, south, east, north = design["die"]
            named = sum(1 for name in kinds if name.startswith(("clkbuf_", "clkload")))
            named_in_tree = sum(1 for name, kind in kinds.items()
                                if kind == "clock tree" and name.startswith(("clkbuf_", "clkload")))

            print(f"Layout {path}")
            print(f"Die {east - west:.2f} x {north - south:.2f} um, {len(design['components']):,} components, "
                  f"{len(srams)} SRAMs")
            if synthesized is not None:
                print(f"Buffers and inverters are split by instance name against {args.netlist}.")
            else:
                print("No netlist given, so every buffer and inverter off the clock tree is counted as repair.")
            print(f"Clock tree from NETS: {cells['clock tree']:,} cells, {named_in_tree:,} of the {named:,} "
                  f"named clkbuf_* or clkload*.")
            print()
            print_kinds(cells, area, labels)
            print()
            print(f"{labels['repair'].capitalize()} by instance name")
            print()
            print_prefixes(instances, kinds, masters, "repair")

            figures = None
            if not args.no_regions:
                regions = derive_regions(design, srams)
                figures, rows_total, cells_total, fill_total = region_densities(design, masters, regions, srams)
                print()
                print("Row density by region (cells by overlap, fill and decap left out, rows under SRAMs cut)")
                print()
                print_regions(figures, rows_total, cells_total, fill_total)
            print()
            print()
            columns.append((column_name(path, [c[0] for c in columns]), area, figures))

        # Side by side
        if len(columns) > 1:
            width = max(14, max(len(name) for name, _, _ in columns) + 2)
            print("Cell area by kind side by side, um2")
            print()
            print(f"{'Kind':<24}" + "".join(f"{name:>{width}}" for name, _, _ in columns))
            print("-" * (24 + width * len(columns)))
            for kind, label in labels.items():
                print(f"{label:<24}" + "".join(f"{area[kind]:>{width},.1f}" for _, area, _ in columns))
            print("-" * (24 + width * len(columns)))
            print(f"{'standard cells':<24}" + "".join(
                f"{sum(area[kind] for kind in labels):>{width},.1f}" for _, area, _ in columns))
            for kind, label in APART:
                print(f"{label:<24}" + "".join(f"{area[kind]:>{width},.1f}" for _, area, _ in columns))

            placed = [(name, figures) for name, _, figures in columns if figures]
            if len(placed) > 1 and len({tuple(f[0] for f in figures) for _, figures in placed}) == 1:
                print()
                print("Row density by region side by side, %")
                print()
                print(f"{'Region':<24}" + "".join(f"{name:>{width}}" for name, _ in placed))
                print("-" * (24 + width * len(placed)))
                for index, figure in enumerate(placed[0][1]):
                    print(f"{figure[0]:<24}" + "".join(
                        f"{density(figures[index][3], figures[index][2]):>{width}}" for _, figures in placed))
    except ReportError as error:
        print(f"FAIL: {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

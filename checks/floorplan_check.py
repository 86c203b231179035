#!/usr/bin/env python3
# ============================================================================
# floorplan_check.py    Placed layout against floorplan and scan targets
# ============================================================================

import argparse
import fnmatch
import glob
import os
import re
import sys

# The floorplan sizes the core for 54% from the synthesized netlist. Scan
# twins then add about 2 points (4,400 flops at 15 um2 each) and placement
# repair up to 6 more, while rounding the core to whole rows and sites moves
# it by less than 0.5. A placed figure outside 53% to 62% means the core was
# sized from another netlist or repair ran away.
UTILIZATION_BAND = (53.0, 62.0)
ASPECT_TOLERANCE = 0.05

DEF_ORIENTATIONS = {
    "R0": "N", "R90": "W", "R180": "S", "R270": "E",
    "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW",
}
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
PASS_THROUGH = {"A": ("X", "Y")}


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def read_settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match and not match.group(2).startswith("["):
                value = match.group(2)
                if value.startswith("{") and value.endswith("}"):
                    value = value[1:-1].split()
                values[match.group(1)] = value
    return values


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] in ("MACRO", "SITE"):
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def statements(text, section):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (section, section), text, re.S | re.M)
    if not match:
        return []
    return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = {}
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    area = re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    design["die"] = tuple(float(v) / design["units"] for v in area.groups())

    rows = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+"
                             r"\s+STEP\s+(\d+)", text, re.M):
        site = match.group(1)
        x, y, count, step = (float(v) for v in match.group(2, 3, 4, 5))
        rows.append((site, x / design["units"], y / design["units"], (x + count * step) / design["units"]))
    design["rows"] = rows

    components = {}
    for statement in statements(text, "COMPONENTS"):
        words = statement.split()
        placement = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", statement)
        if placement:
            location = (float(placement.group(2)) / design["units"],
                        float(placement.group(3)) / design["units"], placement.group(4))
        else:
            location = None
        components[unescape(words[1])] = (words[2], location)
    design["components"] = components

    pins = {}
    for statement in statements(text, "PINS"):
        name = unescape(statement.split()[1])
        use = re.search(r"\+\s+USE\s+(\w+)", statement)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", statement)
        placement = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
        pins[name] = {
            "use": use.group(1) if use else "SIGNAL",
            "layer": layer.group(1) if layer else None,
            "location": (float(placement.group(2)) / design["units"],
                         float(placement.group(3)) / design["units"]) if placement else None,
        }
    design["pins"] = pins

    nets = {}
    wiring_layers = set()
    for statement in statements(text, "NETS"):
        name = unescape(statement.split()[1])
        connections = [(unescape(inst), pin)
                       for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0])]
        nets[name] = connections
        wiring_layers.update(re.findall(r"(?:ROUTED|NEW)\s+(\S+)", statement))
    design["nets"] = nets
    design["wiring_layers"] = wiring_layers
    return design


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def box_of(design, sizes, name):
    master, location = design["components"][name]
    width, height = sizes[master]
    x, y, orientation = location
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def edge_orders(design):
    lx, ly, ux, uy = design["die"]
    edges = {"north": [], "south": [], "east": [], "west": []}
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND") or pin["location"] is None:
            continue
        x, y = pin["location"]
        distances = {"south": y - ly, "north": uy - y, "west": x - lx, "east": ux - x}
        side = min(distances, key=distances.get)
        edges[side].append((y if side in ("east", "west") else x, name))
    return {side: [name for _, name in sorted(pins)] for side, pins in edges.items()}


def check_base_outline(design, base, max_die_area, faults, figures):
    lx, ly, ux, uy = design["die"]
    base_height = base["die"][3] - base["die"][1]
    figures["die_um"] = "%.2f x %.2f" % (ux - lx, uy - ly)
    figures["die_area_um2"] = "%.0f" % ((ux - lx) * (uy - ly))
    if abs((uy - ly) - base_height) > 0.005:
        faults.append("die height %.2f um is not the base's %.2f um" % (uy - ly, base_height))
    if max_die_area is not None and (ux - lx) * (uy - ly) > max_die_area:
        faults.append("die area %.0f um2 is above %.0f um2" % ((ux - lx) * (uy - ly), max_die_area))

    ours = edge_orders(design)
    theirs = edge_orders(base)
    for side in ("north", "south", "east", "west"):
        if ours[side] != theirs[side]:
            missing = len(set(theirs[side]) ^ set(ours[side]))
            faults.append("pins on the %s edge differ from the base's in %s" %
                          (side, "%d names" % missing if missing else "order"))
    figures["pin_order"] = "as the base" if ours == theirs else "differs"


def check_outline(design, sizes, settings, faults, figures, fixed_height=False, band=UTILIZATION_BAND):
    rows = design["rows"]
    if not rows:
        faults.append("no rows in the layout")
        return None
    if rows[0][0] not in sizes:
        faults.append("site %s is in no LEF" % rows[0][0])
        return None
    row_height = sizes[rows[0][0]][1]
    core = (min(r[1] for r in rows), min(r[2] for r in rows),
            max(r[3] for r in rows), max(r[2] for r in rows) + row_height)
    width, height = core[2] - core[0], core[3] - core[1]
    aspect = width / height
    target = float(settings["core_aspect"])
    figures["core_um"] = "%.2f x %.2f" % (width, height)
    figures["aspect"] = "%.3f" % aspect
    if not fixed_height and abs(aspect - target) > ASPECT_TOLERANCE:
        faults.append("core aspect %.3f is not %.1f within %.2f" % (aspect, target, ASPECT_TOLERANCE))

    area = 0.0
    for name, (master, location) in design["components"].items():
        if master not in sizes:
            faults.append("component %s has unknown master %s" % (name, master))
            continue
        area += sizes[master][0] * sizes[master][1]
    utilization = 100.0 * area / (width * height)
    figures["utilization_pct"] = "%.1f" % utilization
    if not band[0] <= utilization <= band[1]:
        faults.append("utilization %.1f%% is outside %.0f%% to %.0f%%" % ((utilization,) + tuple(band)))
    return core


def check_macros(design, sizes, settings, core, faults, figures):
    master = settings["sram_master"]
    allowed = {DEF_ORIENTATIONS[settings["set_a_orientation"]], DEF_ORIENTATIONS[settings["set_b_orientation"]]}
    halo = float(settings["macro_halo"])
    srams = sorted(n for n, (m, _) in design["components"].items() if m == master)
    figures["srams"] = len(srams)
    if not srams:
        faults.append("no %s in the layout" % master)
        return
    keep_out = []
    for name in srams:
        location = design["components"][name][1]
        if location is None:
            faults.append("SRAM %s is not placed" % name)
            continue
        if location[2] not in allowed:
            faults.append("SRAM %s stands %s, not %s" % (name, location[2], " or ".join(sorted(allowed))))
        box = box_of(design, sizes, name)
        if core and not (box[0] >= core[0] - 1e-6 and box[1] >= core[1] - 1e-6
                         and box[2] <= core[2] + 1e-6 and box[3] <= core[3] + 1e-6):
            faults.append("SRAM %s leaves the core" % name)
        keep_out.append((name, (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo), box))
    for i, (name, _, box) in enumerate(keep_out):
        for other, _, other_box in keep_out[i + 1:]:
            if overlap(box, other_box):
                faults.append("SRAMs %s and %s overlap" % (name, other))

    intruders = 0
    for name, (cell, location) in design["components"].items():
        if cell == master or location is None or cell not in sizes:
            continue
        box = box_of(design, sizes, name)
        for sram, grown, _ in keep_out:
            if overlap(box, grown):
                intruders += 1
                if intruders <= 10:
                    faults.append("cell %s lies in the halo of %s" % (name, sram))
    if intruders > 10:
        faults.append("%d cells lie in SRAM halos in all" % intruders)


def check_same_macros(design, base, settings, faults, figures):
    master = settings["sram_master"]
    srams = sorted(n for n, (m, _) in base["components"].items() if m == master)
    moved = 0
    for name in srams:
        theirs = base["components"][name][1]
        entry = design["components"].get(name)
        if entry is None or entry[0] != master:
            faults.append("SRAM %s of the base is missing" % name)
            moved += 1
        elif entry[1] != theirs:
            faults.append("SRAM %s stands at %s, the base's at %s" % (name, entry[1], theirs))
            moved += 1
    figures["srams_as_base"] = "%d of %d" % (len(srams) - moved, len(srams))
    if not srams:
        faults.append("the base has no SRAM to compare")


def check_pins(design, settings, faults, figures):
    lx, ly, ux, uy = design["die"]
    north_patterns = settings["north_ports"]
    if isinstance(north_patterns, str):
        north_patterns = [north_patterns]
    counts = {"north": 0, "south": 0, "east": 0, "west": 0}
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["location"] is None:
            faults.append("pin %s is not placed" % name)
            continue
        x, y = pin["location"]
        distances = {"south": y - ly, "north": uy - y, "west": x - lx, "east": ux - x}
        side = min(distances, key=distances.get)
        counts[side] += 1
        wanted = "north" if any(fnmatch.fnmatchcase(name, p) for p in north_patterns) else "south"
        if side != wanted:
            faults.append("pin %s is on the %s edge, not the %s" % (name, side, wanted))
        if pin["layer"] not in SIGNAL_LAYERS:
            faults.append("pin %s is on %s" % (name, pin["layer"]))
    figures["pins"] = "%(north)d north, %(south)d south, %(east)d east, %(west)d west" % counts


def check_layers(design, settings, faults):
    for key in ("min_signal_layer", "max_signal_layer"):
        if settings.get(key) not in SIGNAL_LAYERS:
            faults.append("%s is %s, outside Metal1 to Metal5" % (key, settings.get(key)))
    stray = sorted(design["wiring_layers"] - set(SIGNAL_LAYERS) - {"Via1", "Via2", "Via3", "Via4"})
    stray = [layer for layer in stray if not layer.startswith("Via")]
    if stray:
        faults.append("signal wiring on %s" % ", ".join(stray))


def check_scan(design, settings, faults, figures):
    components = design["components"]
    nets = design["nets"]
    pin_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    port_net = {}
    for net, connections in nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                port_net[pin] = net

    scan_flops = {n for n, (m, _) in components.items() if re.match(r"sg13g2_sdf", m)}
    plain_flops = sorted(n for n, (m, _) in components.items() if re.match(r"sg13g2_df", m))
    for name in plain_flops[:10]:
        faults.append("flop %s is no scan flop" % name)
    if len(plain_flops) > 10:
        faults.append("%d flops are no scan flops in all" % len(plain_flops))

    def loads(net):
        found = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                continue
            master = components.get(inst, ("", None))[0]
            if pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate)", master):
                for out in ("X", "Y"):
                    if (inst, out) in pin_net:
                        found += loads(pin_net[(inst, out)])
            elif pin == "SCD":
                found.append(inst)
        return found

    def reaches_port(net, port, depth=0):
        if net is None or depth > 16:
            return False
        if ("PIN", port) in nets.get(net, []):
            return True
        for inst, pin in nets.get(net, []):
            master = components.get(inst, ("", None))[0]
            if pin == "A" and re.match(r"sg13g2_(buf|inv|dlygate)", master):
                for out in ("X", "Y"):
                    if reaches_port(pin_net.get((inst, out)), port, depth + 1):
                        return True
        return False

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _ in range(32):
            if net is None:
                return None
            for member, pin in nets[net]:
                if member == "PIN":
                    return pin
            driver = None
            for member, pin in nets[net]:
                master = components.get(member, ("", None))[0]
                if pin in ("X", "Y", "GCLK") and member != "PIN":
                    driver = (member, master)
            if driver is None:
                return None
            member, master = driver
            net = pin_net.get((member, "CLK")) or pin_net.get((member, "A"))
        return None

    chain_count = int(settings["scan_chain_count"])
    pclk_chain = int(settings["scan_pclk_chain"])
    synchronizers = settings["synchronizer_flops"]
    if isinstance(synchronizers, str):
        synchronizers = [synchronizers]

    stitched = {}
    complete = 0
    lengths = []
    for chain in range(chain_count):
        scan_in, scan_out = "scan_in[%d]" % chain, "scan_out[%d]" % chain
        if scan_in not in port_net or scan_out not in port_net:
            faults.append("chain %d has no stitched ports" % chain)
            continue
        flops = []
        net = port_net[scan_in]
        while True:
            following = loads(net)
            if len(following) != 1:
                if not reaches_port(net, scan_out):
                    faults.append("chain %d forks or stops after %d flops" % (chain, len(flops)))
                    flops = None
                break
            flop = following[0]
            if flop in stitched or flop in flops:
                faults.append("flop %s is stitched twice" % flop)
                flops = None
                break
            flops.append(flop)
            net = pin_net.get((flop, "Q"))
            if reaches_port(net, scan_out) and not loads(net):
                break
        if not flops:
            continue
        if not reaches_port(pin_net.get((flops[-1], "Q")), scan_out):
            faults.append("chain %d does not end at %s" % (chain, scan_out))
            continue
        complete += 1
        lengths.append(len(flops))
        for flop in flops:
            stitched[flop] = chain
        if any(fnmatch.fnmatchcase(flops[-1], p) for p in synchronizers):
            faults.append("chain %d ends on synchronizer flop %s" % (chain, flops[-1]))
        wanted = "pclk" if chain == pclk_chain else "clk"
        strays = [f for f in flops if clock_of(f) != wanted]
        if strays:
            faults.append("chain %d holds %d flops not clocked by %s, such as %s"
                          % (chain, len(strays), wanted, strays[0]))

    figures["scan_chains"] = "%d of %d, lengths %s" % (complete, chain_count, " ".join(map(str, lengths)))
    if complete != chain_count:
        faults.append("%d scan chains are complete, not %d" % (complete, chain_count))
    missing = sorted(scan_flops - set(stitched))
    if missing:
        faults.append("%d scan flops are on no chain, such as %s" % (len(missing), missing[0]))
    clk_lengths = [len([f for f in stitched if stitched[f] == c]) for c in range(chain_count) if c != pclk_chain]
    if clk_lengths and max(clk_lengths) - min(clk_lengths) > 1:
        faults.append("clk chains are uneven: %s" % " ".join(map(str, clk_lengths)))


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main(argv=None):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    platform = os.environ.get("PLATFORM_DIR",
                              os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2"))
    parser = argparse.ArgumentParser(description="Hold a placed DEF to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", default=os.path.join(root, "build", "talca_ve", "place.def"))
    parser.add_argument("--settings", default=os.path.join(root, "flow", "settings.tcl"))
    parser.add_argument("--grade-settings", help="settings file of a speed grade, whose values replace those of --settings")
    parser.add_argument("--lef", action="append", help="LEF files for cell sizes (default: the kit's)")
    parser.add_argument("--base-def", help="DEF of the base, whose SRAM places and orientations must be kept")
    parser.add_argument("--base-outline", help="DEF of the base, whose die height and pin order along each "
                        "edge must be kept; the core's width then follows from utilization alone")
    parser.add_argument("--max-die-area", type=float, help="largest die area in um2")
    parser.add_argument("--utilization-band", type=float, nargs=2, metavar=("LOW", "HIGH"),
                        default=UTILIZATION_BAND, help="placed utilization in percent, for an outline "
                        "that is not sized for 54%%")
    args = parser.parse_args(argv)

    for path in [args.def_file, args.settings] + [p for p in (args.grade_settings, args.base_def,
                                                             args.base_outline) if p]:
        if not os.path.isfile(path):
            print("FAIL: %s is missing" % path)
            return 2
    lefs = args.lef or sorted(glob.glob(os.path.join(platform, "lef", "*.lef")))
    if not lefs:
        print("FAIL: no LEF files under %s" % platform)
        return 2

    settings = read_settings(args.settings)
    if args.grade_settings:
        settings.update(read_settings(args.grade_settings))
    sizes = read_lef_sizes(lefs)
    design = read_def(args.def_file)

    faults = []
    figures = {}
    if args.utilization_band[0] >= args.utilization_band[1]:
        print("FAIL: utilization band %g to %g is empty" % tuple(args.utilization_band))
        return 2
    core = check_outline(design, sizes, settings, faults, figures, fixed_height=bool(args.base_outline),
                         band=args.utilization_band)
    if args.base_outline:
        check_base_outline(design, read_def(args.base_outline), args.max_die_area, faults, figures)
    check_macros(design, sizes, settings, core, faults, figures)
    if args.base_def:
        check_same_macros(design, read_def(args.base_def), settings, faults, figures)
    check_pins(design, settings, faults, figures)
    check_layers(design, settings, faults)
    check_scan(design, settings, faults, figures)

    for key, value in figures.items():
        print("%-16s %s" % (key, value))
    for fault in faults:
        print("FAULT: %s" % fault)
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())

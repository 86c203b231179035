#!/usr/bin/env python3
# ============================================================================
# lockstep.py    Two revisions' RTL compared at every port
# ============================================================================

import argparse
import concurrent.futures
import glob
import json
import os
import re
import shlex
import shutil
import sys
import time

import simulator

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
WRAPPER = os.path.join(ROOT, "tb", "lockstep", "talca_ve_pair.sv")
SUFFIXES = {"base": "_base", "lp": "_lp", "lr": "_lr", "lp2": "_lp2", "lp2_eco": "_lp2_eco"}

# The long-range derivative runs beside the low-power revision under the
# low-power revision's bench, and its wrapper excepts the ID read data.
LR_WRAPPER = os.path.join(ROOT, "tb", "lockstep", "talca_ve_lr_pair.sv")
LR_REFERENCE = os.path.join(ROOT, "design_lp.json")
LR_REVISION = os.path.join(ROOT, "design_lr.json")

# The second low-power revision runs beside the base under the base's bench
# and wrapper, in the wrapper's place of the low-power revision.
LP2_REVISION = os.path.join(ROOT, "design_lp2.json")

# The improvement rule on the second low-power revision runs beside the ECO
# revision under the ECO revision's bench, cases and runs. The base's
# wrapper serves, so its messages call the ECO revision base and the other
# low-power. Both file lists name patched copies in build/, so make eco-src
# and lp2-eco-src must have run.
ECO_REFERENCE = os.path.join(ROOT, "design_eco.json")
LP2_ECO_REVISION = os.path.join(ROOT, "design_lp2_eco.json")

# With the rule off, the second low-power ECO revision runs beside the
# second low-power revision under that revision's bench, which writes
# CTRL = 1 before its fits. The wrapper excepts bit 1 of CTRL data taken
# before the first CTRL write after a core reset.
RULE_OFF_WRAPPER = os.path.join(ROOT, "tb", "lockstep", "talca_ve_rule_off_pair.sv")

# The bench reads CTRL nowhere, so one run of the pair's own, after the
# bench's runs, has the wrapper read CTRL as each case starts. Two cases
# show the exception set again by the core reset between them.
EARLY_READ = "+ctrl_read_first"
RULE_OFF_RUNS = ["+test=cases +cases=drop,enable +seed=13 " + EARLY_READ]

MODULE = re.compile(r"^\s*module\s+(\w+)", re.MULTILINE)
COMMENT_OR_STRING = re.compile(r'//[^\n]*|/\*.*?\*/|"(?:\\.|[^"\\])*"', re.DOTALL)
TIMESCALE = re.compile(r"^\s*`timescale\s+(\S+)\s*/\s*(\S+)", re.MULTILINE)


class LockstepError(Exception):
    pass


def read_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        raise LockstepError("cannot read %s: %s" % (path, error.strerror))
    except ValueError as error:
        raise LockstepError("cannot parse %s: %s" % (path, error))


# ----------------------------------------------------------------------------
# Source lists
# ----------------------------------------------------------------------------

def source_lists(design, rtl, lp):
    """Base sources from the design's list, found in rtl, and the same list
    with the files of lp put in place of those of the same name."""
    listed = design.get("files")
    if not isinstance(listed, list) or not listed:
        raise LockstepError("the design holds no file list")
    base = [os.path.join(rtl, os.path.basename(path)) for path in listed]
    missing = [path for path in base if not os.path.isfile(path)]
    if missing:
        raise LockstepError("missing base source: " + ", ".join(missing))

    if not os.path.isdir(lp):
        raise LockstepError("no low-power folder %s" % lp)
    changed = {name: os.path.join(lp, name) for name in sorted(os.listdir(lp)) if name.endswith(".sv")}
    if not changed:
        raise LockstepError("no low-power sources in %s" % lp)
    names = {os.path.basename(path) for path in base}
    stray = sorted(set(changed) - names)
    if stray:
        raise LockstepError("low-power sources with no base file of the same name: " + ", ".join(stray))
    revision = [changed.get(os.path.basename(path), path) for path in base]
    return base, revision, sorted(changed)


def listed_sources(design, label):
    listed = design.get("files")
    if not isinstance(listed, list) or not listed:
        raise LockstepError("the %s design holds no file list" % label)
    sources = [os.path.join(ROOT, path) for path in listed]
    missing = [path for path in sources if not os.path.isfile(path)]
    if missing:
        raise LockstepError("missing %s source: %s" % (label, ", ".join(missing)))
    return sources


def read_text(path):
    with open(path) as handle:
        return handle.read()


def derivative_lists(reference, revision):
    """Both designs' own file lists, which must differ in at least one file.
    A revision's file is its own unless the reference lists one of the same
    name and text, as patched copies in two build folders do."""
    first = listed_sources(reference, "reference")
    second = listed_sources(revision, "derivative")
    texts = {}
    for path in first:
        texts.setdefault(os.path.basename(path), set()).add(read_text(path))
    changed = [path for path in second
               if path not in first and read_text(path) not in texts.get(os.path.basename(path), set())]
    if not changed:
        raise LockstepError("the derivative lists no file of its own")
    return first, second, [os.path.relpath(path, ROOT) for path in changed]


def macro_models(designs):
    """Kit models of every macro that the designs name, after the behavioural
    core that they share."""
    folder = os.path.dirname(simulator.SRAM_MODELS[0])
    models = [simulator.SRAM_MODELS[0]]
    for design in designs:
        names = design.get("macros")
        if not isinstance(names, list) or not names:
            raise LockstepError("a design names no macro")
        for name in names:
            path = os.path.join(folder, "%s.v" % name)
            if not os.path.isfile(path):
                raise LockstepError("no model of the macro %s: %s" % (name, path))
            if path not in models:
                models.append(path)
    return models


# ----------------------------------------------------------------------------
# Renamed copies
# ----------------------------------------------------------------------------

def code_only(text):
    return COMMENT_OR_STRING.sub(lambda match: " " * len(match.group(0)), text)


def rename_modules(sources, suffix, folder, top):
    """Copies the sources into folder with every module they declare renamed.
    Cells and macros are declared elsewhere, so they keep their names."""
    texts = {}
    declared = []
    for path in sources:
        with open(path) as handle:
            texts[path] = handle.read()
        declared += MODULE.findall(code_only(texts[path]))
    if top not in declared:
        raise LockstepError("no module %s in the sources" % top)
    duplicates = sorted({name for name in declared if declared.count(name) > 1})
    if duplicates:
        raise LockstepError("modules declared twice: " + ", ".join(duplicates))

    names = "|".join(sorted(declared, key=len, reverse=True))
    declaration = re.compile(r"(\bmodule\s+)(%s)\b" % names)
    instance = re.compile(r"\b(%s)\b(\s*#\s*\(|\s+[A-Za-z_]\w*\s*(?:\[[^\]]*\]\s*)?\()" % names)
    leftover = re.compile(r"\b(%s)\b" % names)

    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    copies = []
    for path in sources:
        text = declaration.sub(lambda match: match.group(1) + match.group(2) + suffix, texts[path])
        text = instance.sub(lambda match: match.group(1) + suffix + match.group(2), text)

        # A module name left in the code is a reference the renaming missed.
        for match in leftover.finditer(code_only(text)):
            line = text.count("\n", 0, match.start()) + 1
            raise LockstepError("%s line %d: %s is used in a way the renaming does not cover"
                                % (path, line, match.group(1)))

        copy = os.path.join(folder, os.path.basename(path))
        with open(copy, "w") as handle:
            handle.write(text)
        copies.append(copy)
    return copies


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def bench_runs(design, extra, added=()):
    bench = design.get("bench")
    if not isinstance(bench, dict):
        raise LockstepError("the design has no bench section")
    runs = extra or bench.get("plusargs")
    if not isinstance(runs, list) or not runs:
        raise LockstepError("the bench lists no runs")
    if not extra:
        runs = runs + list(added)

    clocks = [clock for clock in design.get("clocks", []) if clock.get("port") == "clk"]
    if len(clocks) != 1 or "period_ns" not in clocks[0]:
        raise LockstepError("the design gives no period for clk")
    period = "+period_ns=%g" % float(clocks[0]["period_ns"])

    # The simulator's seed follows the bench's.
    listed = []
    for line in runs:
        words = shlex.split(line) + [period]
        seeds = [word.split("=", 1)[1] for word in words if word.startswith("+seed=")]
        if seeds and not seeds[0].isdigit():
            raise LockstepError("cannot read the seed of the run %s" % line)
        listed.append((words, int(seeds[0]) if seeds else 1))
    return bench, listed


def leave_out_cases(runs, names):
    """Runs with the named cases taken out of their case lists. A run left
    with no case goes, and a name that no run holds is an error."""
    kept = []
    notes = []
    found = set()
    for number, (words, seed) in enumerate(runs, 1):
        changed = []
        emptied = False
        for word in words:
            if word.startswith("+cases="):
                cases = word.split("=", 1)[1].split(",")
                rest = [case for case in cases if case not in names]
                found.update(set(cases) - set(rest))
                if len(rest) != len(cases):
                    notes.append("run %d without %s" % (number, ", ".join(sorted(set(cases) - set(rest)))))
                if not rest:
                    emptied = True
                word = "+cases=" + ",".join(rest)
            changed.append(word)
        if not emptied:
            kept.append((changed, seed))
    unknown = sorted(set(names) - found)
    if unknown:
        raise LockstepError("no run holds the case " + ", ".join(unknown))
    return kept, notes


def judge(code, output):
    """Returns (passed, clk cycles, pclk cycles, reason)."""
    lines = [line.strip() for line in output.splitlines()]
    counted = [re.match(r"LOCKSTEP compared (\d+) clk and (\d+) pclk cycles, (\d+) mismatches", line)
               for line in lines]
    counted = [match for match in counted if match]
    clk_cycles = int(counted[-1].group(1)) if counted else 0
    pclk_cycles = int(counted[-1].group(2)) if counted else 0

    def verdict(reason):
        return False, clk_cycles, pclk_cycles, reason

    mismatches = [line for line in lines if "LOCKSTEP MISMATCH" in line]
    if mismatches:
        return verdict("mismatch: " + mismatches[0].split("LOCKSTEP MISMATCH", 1)[1].strip())
    if code != 0 and "BENCH PASS" not in lines:
        errors = [line for line in lines if re.search(r"\berror\b", line, re.IGNORECASE)]
        return verdict("simulation exit %d%s" % (code, ", " + errors[0] if errors else ""))
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
        return verdict("no BENCH PASS")
    if "LOCKSTEP PASS" not in lines or "LOCKSTEP FAIL" in lines:
        return verdict("no LOCKSTEP PASS")
    if not counted or clk_cycles == 0 or pclk_cycles == 0:
        return verdict("no cycles compared")
    if code != 0:
        return verdict("simulation exit %d" % code)
    return True, clk_cycles, pclk_cycles, ""


def excepted_counts(log_path):
    """Early result samples and ID reads that the long-range wrapper
    excepted, or None."""
    try:
        with open(log_path) as handle:
            found = re.findall(r"LOCKSTEP compared .*, (\d+) early result samples and (\d+) ID reads excepted",
                               handle.read())
    except OSError:
        return None
    return tuple(int(count) for count in found[-1]) if found else None


def masked_counts(log_path):
    """CTRL reads, CTRL writes and samples that the rule-off wrapper
    excepted, or None."""
    try:
        with open(log_path) as handle:
            found = re.findall(r"LOCKSTEP compared .*, (\d+) CTRL reads and (\d+) CTRL writes masked, "
                               r"(\d+) samples excepted", handle.read())
    except OSError:
        return None
    return tuple(int(count) for count in found[-1]) if found else None


def run_one(number, plusargs, seed, common, out, bench_top, threads, timeout):
    file_list = os.path.join(out, "run%02d.f" % number)
    log_path = os.path.join(out, "run%02d.log" % number)
    simulator.write_file_list(file_list, common, defines=["FUNCTIONAL"])
    with open(file_list, "a") as handle:
        for word in plusargs:
            handle.write(word + "\n")

    start = time.time()
    try:
        code, output = simulator.run(file_list, bench_top, log_path, seed=seed,
                                     threads=threads, timeout=timeout)
    except simulator.SimulationError as error:
        return False, 0, 0, str(error), time.time() - start, log_path
    passed, clk_cycles, pclk_cycles, reason = judge(code, output)
    return passed, clk_cycles, pclk_cycles, reason, time.time() - start, log_path


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Run the top testbench on the base and the low-power RTL side by side "
                    "(or, with --pair lr, the low-power and the long-range RTL, with --pair lp2, "
                    "the base and the second low-power RTL, with --pair lp2_eco, the ECO "
                    "revision's RTL and the second low-power revision's with the same ECO, and "
                    "with --pair lp2_rule_off, the second low-power RTL and its ECO with the "
                    "rule off) "
                    "and compare every output port in every clk and pclk cycle.")
    parser.add_argument("--pair", choices=["lp", "lr", "lp2", "lp2_eco", "lp2_rule_off"], default="lp",
                        help="lp: base against low-power; lr: low-power against long-range; "
                             "lp2: base against the second low-power revision; "
                             "lp2_eco: ECO revision against the second low-power ECO revision; "
                             "lp2_rule_off: second low-power revision against its ECO under its "
                             "own bench")
    parser.add_argument("--design", help="design description with the reference file list and the "
                                         "bench runs (design.json, design_lp.json with --pair lr, "
                                         "design_eco.json with --pair lp2_eco, design_lp2.json "
                                         "with --pair lp2_rule_off)")
    parser.add_argument("--rtl", default=os.path.join(ROOT, "rtl"), help="folder of the base RTL")
    parser.add_argument("--lp", default=os.path.join(ROOT, "rtl", "lp"),
                        help="folder of the low-power files that replace base files of the same name")
    parser.add_argument("--revision",
                        help="design description with the revision's file list "
                             "(--pair lr, lp2, lp2_eco or lp2_rule_off)")
    parser.add_argument("--wrapper", help="pair module named talca_ve")
    parser.add_argument("--out")
    parser.add_argument("--plusargs", action="append",
                        help="run this plusarg line instead of the bench's list and the pair's own runs "
                             "(may be repeated)")
    parser.add_argument("--without-case", action="append", default=[],
                        help="take this case out of every run's case list (may be repeated)")
    parser.add_argument("--jobs", type=int, default=4, help="runs at once")
    parser.add_argument("--threads", type=int, default=4, help="simulator threads in all")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each run")
    args = parser.parse_args(argv)
    derivative = args.pair == "lr"
    rule_off = args.pair == "lp2_rule_off"
    listed = args.pair in ("lr", "lp2", "lp2_eco", "lp2_rule_off")
    if args.design is None:
        references = {"lr": LR_REFERENCE, "lp2_eco": ECO_REFERENCE, "lp2_rule_off": LP2_REVISION}
        args.design = references.get(args.pair, os.path.join(ROOT, "design.json"))
    if args.wrapper is None:
        args.wrapper = {"lr": LR_WRAPPER, "lp2_rule_off": RULE_OFF_WRAPPER}.get(args.pair, WRAPPER)
    if args.revision is None:
        revisions = {"lp2": LP2_REVISION, "lp2_eco": LP2_ECO_REVISION, "lp2_rule_off": LP2_ECO_REVISION}
        args.revision = revisions.get(args.pair, LR_REVISION)
    if args.out is None:
        folder = {"lp": "talca_ve_lp/lockstep", "lr": "talca_ve_lr/lockstep", "lp2": "talca_ve_lp2/lockstep",
                  "lp2_eco": "talca_ve_lp2_eco/lockstep",
                  "lp2_rule_off": "talca_ve_lp2_eco/lockstep_rule_off"}[args.pair]
        args.out = os.path.join(ROOT, "build", folder)

    try:
        design = read_json(args.design)
        top = design.get("top", "talca_ve")
        bench, runs = bench_runs(design, args.plusargs, RULE_OFF_RUNS if rule_off else ())
        left_out = []
        if args.without_case:
            runs, left_out = leave_out_cases(runs, args.without_case)
        if listed:
            revision_design = read_json(args.revision)
            if revision_design.get("top", "talca_ve") != top:
                raise LockstepError("the two designs have different tops")
            base, revision, changed = derivative_lists(design, revision_design)
            models = macro_models([design, revision_design])
            names = {"lr": ("lp", "lr"), "lp2_rule_off": ("lp2", "lp2_eco")}.get(args.pair, ("base", "lp"))
        else:
            base, revision, changed = source_lists(design, args.rtl, args.lp)
            models = simulator.SRAM_MODELS
            names = ("base", "lp")

        # Bench files and the data that its runs read from the project root
        testbench = [os.path.join(ROOT, path) for path in bench.get("files", [])]
        if not testbench:
            raise LockstepError("the bench lists no files")
        for path in testbench + [args.wrapper]:
            if not os.path.isfile(path):
                raise LockstepError("missing file %s" % path)
        for folder in bench.get("data", []):
            if not os.path.isdir(os.path.join(ROOT, folder)):
                raise LockstepError("missing bench data %s" % folder)

        # The wrapper goes just ahead of the bench, so that its timescale
        # reaches the bench, which has none of its own. It must be the bench's.
        with open(args.wrapper) as handle:
            scale = TIMESCALE.findall(handle.read())
        if not isinstance(bench.get("timescale"), str):
            raise LockstepError("the bench gives no timescale")
        wanted = tuple(part.strip() for part in bench["timescale"].split("/"))
        if len(scale) != 1 or scale[0] != wanted:
            raise LockstepError("%s must set the bench's timescale %s once" % (args.wrapper, "/".join(wanted)))

        os.makedirs(args.out, exist_ok=True)
        for path in glob.glob(os.path.join(args.out, "run*.f")) + glob.glob(os.path.join(args.out, "run*.log")):
            os.remove(path)
        copies = rename_modules(base, SUFFIXES[names[0]], os.path.join(args.out, names[0]), top)
        copies += rename_modules(revision, SUFFIXES[names[1]], os.path.join(args.out, names[1]), top)
    except (LockstepError, simulator.SimulationError, OSError) as error:
        print("FAIL lockstep: %s" % error)
        return 1

    common = simulator.CELL_MODELS + models + copies + [args.wrapper] + testbench
    if listed:
        print("lockstep: %s against %s with %s" % (args.design, args.revision, ", ".join(changed)))
    else:
        print("lockstep: %s against %s with %s" % (args.rtl, args.lp, ", ".join(changed)))
    for note in left_out:
        print("lockstep: bench %s" % note)

    # Parallel runs share the thread budget.
    jobs = max(1, min(args.jobs, len(runs)))
    threads = max(1, args.threads // jobs)
    results = {}
    start = time.time()
    os.chdir(ROOT)
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(run_one, number, plusargs, seed, common, args.out,
                               bench.get("top", "talca_ve_tb"), threads, args.timeout): number
                   for number, (plusargs, seed) in enumerate(runs, 1)}
        for future in concurrent.futures.as_completed(futures):
            number = futures[future]
            try:
                results[number] = future.result()
            except (simulator.SimulationError, OSError) as error:
                results[number] = (False, 0, 0, str(error), 0.0, "")

    # Report
    failed = 0
    masked = [0, 0, 0]
    for number, (plusargs, seed) in enumerate(runs, 1):
        passed, clk_cycles, pclk_cycles, reason, seconds, log_path = results[number]
        words = " ".join(plusargs)
        counts = None
        if passed and derivative:
            counts = excepted_counts(log_path)
        elif passed and rule_off:
            counts = masked_counts(log_path)
        if passed and (derivative or rule_off) and counts is None:
            passed, reason = False, "no count of excepted samples in the summary"
        if passed and rule_off and EARLY_READ in plusargs and counts[0] == 0:
            passed, reason = False, "%s gave no masked CTRL read" % EARLY_READ
        if passed and derivative:
            print("  run %2d  %-76s %7d clk %7d pclk %5d early %3d ID %4.0f s"
                  % ((number, words, clk_cycles, pclk_cycles) + counts + (seconds,)))
        elif passed and rule_off:
            masked = [total + count for total, count in zip(masked, counts)]
            print("  run %2d  %-76s %7d clk %7d pclk %3d CTRL reads %3d CTRL writes %5d excepted %4.0f s"
                  % ((number, words, clk_cycles, pclk_cycles) + counts + (seconds,)))
        elif passed:
            print("  run %2d  %-76s %7d clk %7d pclk %4.0f s" % (number, words, clk_cycles, pclk_cycles, seconds))
        else:
            failed += 1
            print("  run %2d  %-76s FAIL %s, log %s" % (number, words, reason, log_path))
    print("lockstep: %d runs in %.0f s, %d jobs of %d threads" % (len(runs), time.time() - start, jobs, threads))
    if failed:
        print("FAIL lockstep: %d of %d runs failed" % (failed, len(runs)))
        return 1
    if derivative:
        print("PASS lockstep: low-power and long-range RTL agree at every port in %d runs, "
              "ID read data and bit 61 before the first result aside" % len(runs))
    elif rule_off:
        if masked[0] == 0:
            print("lockstep: no run read CTRL before its first CTRL write, so no CTRL read was masked")
        print("PASS lockstep: second low-power RTL and its ECO with the rule off agree at every port in %d runs, "
              "bit 1 of CTRL data before the first CTRL write aside "
              "(%d CTRL reads and %d CTRL write responses, %d samples)" % ((len(runs),) + tuple(masked)))
    elif args.pair == "lp2_eco":
        print("PASS lockstep: ECO and second low-power ECO RTL agree at every port in %d runs" % len(runs))
    else:
        print("PASS lockstep: base and low-power RTL agree at every port in %d runs" % len(runs))
    return 0


if __name__ == "__main__":
    sys.exit(main())

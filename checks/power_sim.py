#!/usr/bin/env python3
# ============================================================================
# power_sim.py    Workload activity of a routed netlist, with or without SDF
# ============================================================================
"""Run the workload on a routed netlist and write the activity of its nets.

The locked testbench drives the netlist through tb/power/talca_ve_power.sv,
which can hold the sample bus between samples and delay the inputs. A
delayed run annotates the typical-corner SDF and delays the inputs of each
clock domain by the midpoint of that clock's network latency, so that every
register takes an input in the same cycle as in a zero-delay run.

The testbench checks that res_valid, apb_pready and apb_pslverr are low
0.5 ns after a reset is asserted, which no routed netlist meets once its
gates have delays. A delayed run therefore passes with these errors alone,
and with every result compared. Any other run fails when the simulator
exits non-zero or the testbench does not pass. Each run fails when the
SAIF file is missing or empty, and a delayed run also when a cell of the
SDF is not found, a construct is not parsed, more chosen delay values are
empty than the SDF leaves empty itself, or more instances are only partly
annotated than the netlist has SRAM macros.
"""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys

import simulator

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
COMMANDS = os.path.join(ROOT, "tools", "power_sim_commands")
WRAPPER = os.path.join(ROOT, "tb", "power", "talca_ve_power.sv")
TESTBENCH = os.path.join(ROOT, "tb", "talca_ve_tb.sv")
DESIGN = os.path.join(ROOT, "design.json")
TOP = "talca_ve_tb"
SCOPE = "talca_ve_tb.dut.u_layout"
SRAM_MASTER = "RM_IHPSG13_1P_512x64_c2_bm_bist"

SDF_LINE = re.compile(r"^\[sdf\] .*cells (\d+)/(\d+) matched \((\d+) not found, (\d+) CELLTYPE mismatch\).*"
                      r"empty selected delval components (\d+).*parse errors (\d+).*"
                      r"coverage: (\d+) of (\d+) annotatable instances fully annotated \((\d+) partial, (\d+) not",
                      re.M)
RESET_ERROR = re.compile(r"is not low at once after (rst_n|presetn)( or presetn)? is asserted$")
LATENCY_BLOCK = re.compile(r"Clock (\S+)\nrise -> rise\n.*?\n\s*([\d.]+)\s+([\d.]+) latency\n", re.S)


class RunError(Exception):
    pass


def command_template(mode):
    if not os.path.isfile(COMMANDS):
        raise RunError(f"{COMMANDS} is missing")
    found = {}
    with open(COMMANDS) as handle:
        for line in handle:
            if line.strip() and not line.lstrip().startswith("#"):
                name, _, text = line.partition(":")
                found[name.strip()] = text.strip()
    if mode not in found:
        raise RunError(f"{COMMANDS} has no {mode} line")
    return found[mode]


def workload_plusargs():
    with open(DESIGN) as handle:
        runs = json.load(handle)["bench"]["plusargs"]
    chosen = [run for run in runs if "+test=workload" in run.split()]
    if len(chosen) != 1:
        raise RunError(f"{DESIGN}: expected one workload run, found {len(chosen)}")
    return chosen[0]


def latency_midpoints(path):
    try:
        text = open(path).read()
    except OSError as err:
        raise RunError(f"{path}: {err.strerror}")
    found = {clock: (float(low) + float(high)) / 2 for clock, low, high in LATENCY_BLOCK.findall(text)}
    for clock in ("clk", "pclk"):
        if clock not in found:
            raise RunError(f"{path}: no rise latency of {clock}")
    return found


def sdf_empty_values(path):
    with open(path) as handle:
        return sum(line.count("()") for line in handle)


def check_sdf(output, sdf, delays, macros, log_path):
    match = SDF_LINE.search(output)
    if not match:
        raise RunError(f"no SDF annotation line in {log_path}")
    (matched, cells, missing, mismatched, empty, errors,
     full, annotatable, partial, bare) = map(int, match.groups())
    if matched != cells or missing or mismatched or errors:
        raise RunError(f"SDF cells {matched}/{cells} matched, {missing} not found, "
                       f"{mismatched} of another type, {errors} parse errors")

    # A chosen value that is empty leaves its path at zero delay without a
    # word. Only the SDF's own empty values may count, such as the rise of Q
    # from RESET_B, which the cells cannot make.
    written = sdf_empty_values(sdf)
    if empty > written:
        raise RunError(f"{empty} SDF values are empty in the {delays} triples, {written} in the file")
    if bare or partial > macros:
        raise RunError(f"{bare} instances not annotated and {partial} partly, "
                       f"at most {macros} (the SRAM macros) may be partial")
    return {"delays": delays, "cells": cells, "matched": matched, "fully_annotated": full,
            "annotatable": annotatable, "partial": partial, "not_annotated": bare,
            "empty_values": empty, "empty_in_file": written}


def layout_copy(netlist, out_dir):
    # The wrapper takes the name talca_ve, so the netlist's module is renamed.
    try:
        text = open(netlist).read()
    except OSError as err:
        raise RunError(f"{netlist}: {err.strerror}")
    renamed, count = re.subn(r"^module talca_ve\b", "module talca_ve_layout", text, flags=re.M)
    if count != 1:
        raise RunError(f"{netlist}: no single module talca_ve")
    path = os.path.join(out_dir, "talca_ve_layout.v")
    with open(path, "w") as handle:
        handle.write(renamed)
    return path, len(re.findall(rf"^\s*{SRAM_MASTER}\s", text, flags=re.M))


def main(argv=None):
    parser = argparse.ArgumentParser(description="Workload activity of a routed netlist.")
    parser.add_argument("--netlist", required=True, help="routed gate netlist")
    parser.add_argument("--out", required=True, help="run folder")
    parser.add_argument("--sdf", help="typical-corner SDF; without it the run has zero delay")
    parser.add_argument("--latency", help="clock latency report of flow/glitch_sdf.tcl, with --sdf")
    parser.add_argument("--delays", choices=("min", "max"), default="max",
                        help="triple of the SDF to take; the typical-corner SDF has no typ values")
    parser.add_argument("--hold-bus", action="store_true", help="hold the sample bus between samples")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=5400, help="seconds")
    args = parser.parse_args(argv)

    try:
        os.makedirs(args.out, exist_ok=True)
        mode = "delayed" if args.sdf else "zero_delay"
        defines = []
        delays = {"clk": 0.0, "pclk": 0.0}
        if args.sdf:
            if not os.path.isfile(args.sdf) or os.path.getsize(args.sdf) == 0:
                raise RunError(f"SDF {args.sdf} is missing or empty")
            if not args.latency:
                raise RunError("a delayed run needs --latency")
            delays = latency_midpoints(args.latency)
            defines += [f"POWER_CLK_INPUT_DELAY={delays['clk']:.3f}",
                        f"POWER_PCLK_INPUT_DELAY={delays['pclk']:.3f}"]
        if args.hold_bus:
            defines.append("POWER_HOLD_SAMPLE_BUS")
        netlist, macros = layout_copy(args.netlist, args.out)
        file_list = os.path.join(args.out, "files.f")
        simulator.write_file_list(file_list, simulator.CELL_MODELS + simulator.SRAM_MODELS
                                  + [netlist, WRAPPER, TESTBENCH], defines=defines)

        saif = os.path.join(args.out, "activity.saif")
        if os.path.exists(saif):
            os.remove(saif)
        fields = {"files": shlex.quote(file_list), "top": TOP, "seed": 1,
                  "threads": min(args.threads, 4), "plusargs": workload_plusargs(),
                  "activity": shlex.quote(saif), "scope": SCOPE,
                  "sdf": shlex.quote(os.path.abspath(args.sdf)) if args.sdf else "", "delays": args.delays}
        command = command_template(mode).format(**fields)
        log_path = os.path.join(args.out, "run.log")
        with open(log_path, "w") as log:
            log.write(f"# {command}\n")
            log.flush()
            try:
                result = subprocess.run(command, shell=True, cwd=ROOT, stdout=log,
                                        stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                raise RunError(f"simulation timed out after {args.timeout} s, log {log_path}")
        output = open(log_path).read()

        # Outcome
        figures = dict(re.findall(r"^FIGURE (\S+) (\S+)$", output, flags=re.M))
        compared = re.search(r"^(\d+) results and (\d+) register reads compared, (\d+) errors$",
                             output, flags=re.M)
        if not figures or not compared:
            raise RunError(f"no figures or result count in {log_path}")
        errors = re.findall(r"^ERROR: \S+: (.*)$", output, flags=re.M)
        reset_errors = [message for message in errors if RESET_ERROR.search(message)]
        clean = "BENCH PASS" in output and result.returncode == 0 and not errors
        reset_only = bool(args.sdf and errors) and len(reset_errors) == len(errors) == int(compared[3])
        if not (clean or reset_only):
            raise RunError(f"testbench did not pass (exit {result.returncode}, {compared[3]} errors, "
                           f"{len(errors) - len(reset_errors)} beyond the reset checks), log {log_path}")
        if not os.path.isfile(saif) or os.path.getsize(saif) == 0:
            raise RunError(f"no activity written to {saif}")

        summary = {"mode": mode, "hold_bus": args.hold_bus, "netlist": args.netlist,
                   "input_delay_ns": delays, "figures": figures,
                   "results_compared": int(compared[1]), "reset_output_errors": len(reset_errors),
                   "command": command}
        if args.sdf:
            summary["sdf"] = check_sdf(output, args.sdf, args.delays, macros, log_path)
        with open(os.path.join(args.out, "run.json"), "w") as handle:
            json.dump(summary, handle, indent=2)
    except (RunError, simulator.SimulationError, OSError, ValueError, KeyError) as err:
        print(f"power_sim: {err}", file=sys.stderr)
        return 1
    print(f"power_sim: {mode}{' held bus' if args.hold_bus else ''}: {compared[1]} results compared, "
          f"{len(reset_errors)} reset output errors, fit_cycles {figures.get('fit_cycles')}, activity {saif}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

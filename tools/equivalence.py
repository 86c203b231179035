#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# equivalence.py
# eqcheck job of a gate netlist against the RTL
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

TOP = "talca_ve"
SRAM = os.environ.get("SRAM_MASTER") or "RM_IHPSG13_1P_512x64_c2_bm_bist"
CLOCKS = ["clk", "pclk"]
OPEN_KINDS = {"x", "undriven", "full_case", "parallel_case"}

# scan_out is tied low in the RTL and driven by the chains once they are
# stitched, so it is taken off both sides.
SCAN_OUTPUTS = "scan_out"


def run(command, log, cwd=None):
    print(" ".join(command), flush=True)
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode


def quoted(names):
    return "[" + ", ".join(f"'{name}'" for name in names) + "]"


def without_port(netlist, port):
    """The netlist text with an output port of the top turned into a wire."""
    header = re.search(rf"module\s+{TOP}\s*\((.*?)\);", netlist, re.DOTALL)
    names = [name.strip() for name in header.group(1).split(",")]
    if port not in names:
        sys.exit(f"{TOP} has no port {port}")
    names.remove(port)
    text = netlist[:header.start(1)] + ", ".join(names) + netlist[header.end(1):]
    text, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{port}\s*;", rf"\1wire\2 {port};", text, count=1, flags=re.MULTILINE)
    if count != 1:
        sys.exit(f"no output declaration of {port} found")
    return text


def main():
    parser = argparse.ArgumentParser(description="Prove a gate netlist of talca_ve equal to the RTL.")
    parser.add_argument("netlist", type=Path)
    parser.add_argument("stages", type=Path, nargs="+",
                        help="stage folders of the synthesis runs whose cells the netlist holds")
    parser.add_argument("work", type=Path, help="working folder, emptied first")
    parser.add_argument("--wall", type=int, default=3600, help="time budget in seconds")
    arguments = parser.parse_args()

    sources = os.environ["RTL_FILES"].split()
    threads = os.environ["THREADS"]
    platform = Path(os.environ["PLATFORM_DIR"])
    libraries = [str(platform / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib"),
                 str(platform / "lib" / f"{SRAM}_slow_1p08V_125C.lib")]

    # The checker refuses paths through links and inputs beside its job, so
    # it runs in the real folder with everything one level below.
    work = arguments.work.resolve()
    shutil.rmtree(work, ignore_errors=True)
    inputs = work / "inputs"
    inputs.mkdir(parents=True)

    # Reference
    command = ["gatesyn", "ref", "--top", TOP, "-G", f"LAGS={os.environ['LAGS']}", "--threads", threads,
               "--remove-port", SCAN_OUTPUTS, "--findings", str(inputs / "reference.findings"),
               "-o", str(inputs / "reference.v")]
    for library in libraries:
        command += ["--lib", library]
    if run(command + sources, work / "reference.log"):
        sys.exit(f"the reference was not written, see {work / 'reference.log'}")

    # An x of the RTL (unique case and if with no arm taken, undriven bits)
    # lets the netlist take any value there, as synthesis did.
    findings = (inputs / "reference.findings").read_text().split("\n")
    open_values = sorted({line.split()[0] for line in findings if line.split()[:1] and line.split()[0] in OPEN_KINDS})
    golden_x = "dont_care" if open_values else "free"
    print(f"golden_x: {golden_x}" + (f", for findings of kind {', '.join(open_values)}" if open_values else ""))

    # Netlist and hints
    netlist = arguments.netlist.read_text()
    (inputs / "netlist.v").write_text(without_port(netlist, SCAN_OUTPUTS))
    hints = []
    for index, stages in enumerate(arguments.stages):
        shutil.copytree(stages, inputs / f"stages{index}")
        hints.append(f"inputs/stages{index}")

    # Job
    job = [
        "input_paths:",
        "  - ['inputs/reference.v', 'inputs/reference.v.boxes']",
        "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']",
        f"verilog_design1_top: '{TOP}'",
        f"verilog_design2_top: '{TOP}'",
        f"liberty_files: {quoted(libraries)}",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(CLOCKS)}",
        # Two asynchronous clocks: glitches and crossings are left to the
        # crossings check of sign-off.
        "control_rule: off",
        "constants: {scan_en: 0}",
        f"hints: {quoted(hints)}",
        f"budget_wall_s: {arguments.wall}",
        f"threads: {threads}",
        "report_json: 'report.json'",
    ]
    (work / "job.yaml").write_text("\n".join(job) + "\n")

    # Only exit 0 is a proof; 2 is no answer and fails like a difference.
    code = run(["eqcheck", "--config", "job.yaml"], work / "eqcheck.log", cwd=work)
    print(f"eqcheck exit {code}: " + {0: "equivalent", 1: "not equivalent", 2: "no answer"}.get(code, "refused or not run"))
    print(f"log: {work / 'eqcheck.log'}")
    sys.exit(0 if code == 0 else 1)


if __name__ == "__main__":
    main()

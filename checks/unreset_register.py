#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# unreset_register.py
# Workload in four states with one register's reset removed
# ----------------------------------------------------------------------------

import argparse
import glob
import os
import re
import shutil
import sys
import tempfile

import simulator

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Text of each register's reset in rtl/fit_sequencer.sv, and the text that
# leaves the register without one. The edit must match exactly once.
EDITS = {
    "op_q": ("""        if (!rst_n)
            op_q <= OP_NOP;
        else if (advance)
            op_q <= fetch_word[47:44];""",
             """        if (rst_n && advance)
            op_q <= fetch_word[47:44];"""),
    "busy_q": ("""            busy_q <= 1'b0;
            waiting_q <= 1'b0;""",
               """            waiting_q <= 1'b0;"""),
}


def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Run the workload in four states on RTL whose register has no reset.")
    parser.add_argument("--register", default="op_q", choices=sorted(EDITS))
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "talca_ve", "unreset"))
    parser.add_argument("--source", default=ROOT, help="folder that holds the rtl and tb folders")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds")
    args = parser.parse_args(argv)

    os.makedirs(args.out, exist_ok=True)
    rtl = os.path.join(args.out, "rtl")
    shutil.rmtree(rtl, ignore_errors=True)
    shutil.copytree(os.path.join(args.source, "rtl"), rtl)

    # RTL copy without the reset
    path = os.path.join(rtl, "fit_sequencer.sv")
    with open(path) as handle:
        text = handle.read()
    old, new = EDITS[args.register]
    if text.count(old) != 1:
        print("FAIL unreset: the reset of %s is not where it was, edit the check" % args.register)
        return 1
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))

    # Workload in four states, from the project's root for the case files
    file_list = os.path.join(args.out, "bench.f")
    design = sorted(glob.glob(os.path.join(rtl, "*.sv")))
    testbench = os.path.join(args.source, "tb", "talca_ve_tb.sv")
    simulator.write_file_list(file_list, simulator.CELL_MODELS + simulator.SRAM_MODELS + design + [testbench],
                              defines=["FUNCTIONAL"])
    log_path = os.path.join(args.out, "bench.log")
    try:
        os.chdir(ROOT)
        code, output = simulator.run(file_list, "talca_ve_tb", log_path, seed=1,
                                     threads=args.threads, timeout=args.timeout)
    except (simulator.SimulationError, OSError) as error:
        print("FAIL unreset: %s" % error)
        return 1

    lines = [line.strip() for line in output.splitlines() if line.strip()]
    passed = code == 0 and lines and lines[-1] == "BENCH PASS" and "BENCH FAIL" not in output
    figures = [line for line in lines if line.startswith("FIGURE")]
    for line in figures:
        print(line)
    if not passed:
        print("FAIL unreset: workload without the reset of %s, simulation exit %d, log %s"
              % (args.register, code, log_path))
        return 1
    print("PASS unreset: the workload matches the model with %s unreset, in four states" % args.register)
    return 0


if __name__ == "__main__":
    sys.exit(main())

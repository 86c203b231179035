#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# mutant_proof.py
# Front end mutants made and proved against the original
# ----------------------------------------------------------------------------

import argparse
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
SBY_FILE = "tb/formal/frontend_mutant.sby"

# Each edit must match exactly once in the source.
RENAME = ("module sample_frontend #(", "module sample_frontend_mutant #(")
ENABLE = "(batch_end && covered_next != 10'd0)"

# Fit count enable of each mutant, the result its task must give and the
# property that must fail in a failing task
TASKS = {
    "mutant23":  ("(1'b1 && covered_next != 10'd0)", "PASS", None),
    "unguarded": ("(1'b1)",                          "FAIL", "count_equal"),
}


def edit(text, old, new, source):
    count = text.count(old)
    if count != 1:
        sys.exit(f"ERROR: '{old}' found {count} times in {source}, expected once")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser(description="Prove that the front end's mutant 23 changes no fit count.")
    parser.add_argument("--out", required=True, type=Path, help="build folder")
    parser.add_argument("--source", type=Path, default=ROOT / "rtl/lr/sample_frontend.sv")
    args = parser.parse_args()

    out = args.out.resolve()
    mutants = out / "mutants"
    mutants.mkdir(parents=True, exist_ok=True)

    # Mutants
    original = args.source.read_text()
    for task, (enable, _, _) in TASKS.items():
        text = edit(original, *RENAME, args.source)
        text = edit(text, ENABLE, enable, args.source)
        (mutants / f"{task}.sv").write_text(text)

    # Yosys's abc can stall where TMPDIR is a long path, so it is set short.
    env = dict(os.environ, MUTANT_FOLDER=str(mutants), TMPDIR="/tmp")
    command = ["sby", "-f", "-j", "2", "--prefix", str(out / "proof"), SBY_FILE, *TASKS]
    with open(out / "sby.log", "w") as log:
        run = subprocess.run(command, cwd=ROOT, env=env, stdout=log, stderr=subprocess.STDOUT)

    # Results
    failed = run.returncode != 0
    if failed:
        print(f"sby exited with {run.returncode}, see {out / 'sby.log'}")

    print(f"{'task':<10} {'result':<8} {'expected':<8} failed property")
    for task, (_, expected, must_fail) in TASKS.items():
        folder = out / f"proof_{task}"
        status = (folder / "status").read_text().split() if (folder / "status").exists() else []
        result = status[0] if status else "MISSING"
        logfile = (folder / "logfile.txt").read_text() if (folder / "logfile.txt").exists() else ""
        failures = sorted({line.split("failed assertion frontend_miter.")[1].split()[0]
                           for line in logfile.splitlines() if "failed assertion frontend_miter." in line})
        print(f"{task:<10} {result:<8} {expected:<8} {' '.join(failures) or '-'}")
        failed |= result != expected
        if must_fail:
            failed |= failures != [must_fail]

    print("MUTANT PROOF", "FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# test_lr_bench.py    Derivative's core reset run on good and broken cases
# ============================================================================

import contextlib
import json
import os
import re
import shutil
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)

import simulator  # noqa: E402

DESIGN = os.path.join(ROOT, "design_lr.json")
CASES = os.path.join(ROOT, "tests", "cases")
BENCH = os.path.join(ROOT, "tb", "talca_ve_lr_tb.sv")
CASE = "gates_511"
RESET_GATE = 260
LAST_GATE = 510


def bench_runs():
    with open(DESIGN) as handle:
        design = json.load(handle)
    return design, design["bench"]["plusargs"]


def reset_run():
    """Plusargs of the bench's core reset run that holds gates_511, with the
    clock period that the sign-off command adds."""
    design, runs = bench_runs()
    found = [run for run in runs if "+test=core_reset" in run and CASE in run.split("+cases=")[-1]]
    if len(found) != 1:
        raise AssertionError("%d core reset runs hold %s" % (len(found), CASE))
    return found[0].split() + ["+period_ns=%g" % design["clocks"][0]["period_ns"]]


def replace_plusarg(plusargs, name, position, value):
    """The run with one entry of a list plusarg changed."""
    words = []
    for word in plusargs:
        if word.startswith("+%s=" % name):
            items = word.split("=", 1)[1].split(",")
            items[position] = str(value)
            word = "+%s=%s" % (name, ",".join(items))
        words.append(word)
    return words


def result_words(path):
    with open(path) as handle:
        return [line for line in handle.read().splitlines() if not line.startswith("//")]


def gate_of(line):
    word = int(line, 16)
    return (word >> 61 & 1) << 8 | word >> 48 & 0xFF


@contextlib.contextmanager
def working_folder(folder):
    previous = os.getcwd()
    os.chdir(folder)
    try:
        yield
    finally:
        os.chdir(previous)


class ResetRunTest(unittest.TestCase):

    # The bench reads its cases from tests/cases under the folder that it
    # runs in, so a broken case goes into a copy of that tree.
    def run_bench(self, folder, plusargs, cases=CASES):
        design, _ = bench_runs()
        tree = os.path.join(folder, "tests", "cases")
        if cases != tree:
            shutil.copytree(cases, tree)
        timescale = os.path.join(folder, "timescale.sv")
        with open(timescale, "w") as handle:
            handle.write("`timescale %s\n" % design["bench"]["timescale"])
        sources = (simulator.CELL_MODELS + [simulator.SRAM_MODELS[0]]
                   + [model for model in simulator.SRAM_MODELS if "1024x64" in model]
                   + [os.path.join(ROOT, path) for path in design["files"]] + [timescale, BENCH])
        file_list = os.path.join(folder, "run.f")
        simulator.write_file_list(file_list, sources, defines=["FUNCTIONAL"])
        with open(file_list, "a") as handle:
            handle.write("\n".join(plusargs) + "\n")
        with working_folder(folder):
            return simulator.run(file_list, design["bench"]["top"], os.path.join(folder, "run.log"),
                                 seed=7, threads=4, timeout=600)

    def broken_cases(self, folder, line_of, change):
        """Copy of tests/cases with one result line of gates_511 changed."""
        cases = os.path.join(folder, "tests", "cases")
        shutil.copytree(CASES, cases)
        path = os.path.join(cases, "lr", CASE + ".exp")
        with open(path) as handle:
            lines = handle.read().splitlines()
        results = [index for index, line in enumerate(lines) if not line.startswith("//")][:-1]
        index = results[line_of(lines, results)]
        lines[index] = change(lines[index])
        with open(path, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        return cases

    def test_run_passes_and_reaches_its_gates(self):
        with tempfile.TemporaryDirectory() as folder:
            code, output = self.run_bench(folder, reset_run())
            self.assertEqual(code, 0, output)
            self.assertEqual(output.strip().splitlines()[-1], "BENCH PASS", output)
            self.assertRegex(output, r"case %s: core reset in cycle \d+ after %d results, the last of gate %d\n"
                             % (CASE, RESET_GATE, RESET_GATE - 1))
            self.assertRegex(output, r"case %s: %d results compared, highest gate %d,"
                             % (CASE, LAST_GATE + 1, LAST_GATE))

    # The result of gate 510 with its low data bit flipped
    def test_wrong_last_result_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            def last(lines, results):
                self.assertEqual(gate_of(lines[results[-1]]), LAST_GATE)
                return len(results) - 1

            cases = self.broken_cases(folder, last, lambda line: line[:-1] + "%x" % (int(line[-1], 16) ^ 1))
            code, output = self.run_bench(folder, reset_run(), cases)
            self.assertNotEqual(code, 0, output)
            self.assertNotIn("BENCH PASS", output)
            self.assertRegex(output, r"%s: result %d in cycle \d+: expected [0-9a-f]{16}, got [0-9a-f]{16}"
                             % (CASE, LAST_GATE))

    # The reset moved into the fit of gate 200, below the counter's bit 8
    def test_early_reset_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            plusargs = reset_run()
            cases = [word for word in plusargs if word.startswith("+cases=")][0].split("=", 1)[1].split(",")
            results = result_words(os.path.join(CASES, "lr", CASE + ".exp"))[:-1]
            cycle = ((int(results[199], 16) >> 64) + (int(results[200], 16) >> 64)) // 2
            plusargs = replace_plusarg(plusargs, "reset_at", cases.index(CASE), cycle)
            code, output = self.run_bench(folder, plusargs)
            self.assertNotEqual(code, 0, output)
            self.assertNotIn("BENCH PASS", output)
            self.assertIn("%s: 200 results taken before the core reset in cycle %d, expected %d"
                          % (CASE, cycle, RESET_GATE), output)

    def test_short_result_list_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            plusargs = [re.sub(r",\d+$", "", word) if word.startswith("+reset_results=") else word
                        for word in reset_run()]
            code, output = self.run_bench(folder, plusargs)
            self.assertNotEqual(code, 0, output)
            self.assertIn("core_reset: +reset_results gives 2 counts for 3 cases", output)


if __name__ == "__main__":
    unittest.main()

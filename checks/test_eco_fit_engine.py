#!/usr/bin/env python3
# ============================================================================
# test_eco_fit_engine.py    ECO fit engine bench on good and halved margins
# ============================================================================

import glob
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
ECO_PATCHES = sorted(glob.glob(os.path.join(ROOT, "eco", "*.patch")))
RTL_PATCH = os.path.join(ROOT, "eco", "rtl.patch")
LP2_DESIGN = os.path.join(ROOT, "design_lp2.json")
FITS = "5,1,12"
RESET_CHECKS = 1
MARGIN = "RULE_OFFSET = 32'hFFFF_E000;"
HALF_MARGIN = "RULE_OFFSET = 32'hFFFF_F000;"
TIMEOUT = 600

PASSED = re.compile(r"^PASS fit_engine: [1-9]\d* results in 4 fits, \d+ cycles, IMPROVE (\d)$", re.M)
FAILED = re.compile(r"^FAIL fit_engine: [1-9]\d* errors, \d+ results in 4 fits, IMPROVE (\d)$", re.M)


def run(command, **options):
    # An outer make's flags and variables must not reach the bench's make.
    environment = {name: value for name, value in os.environ.items()
                   if name not in ("MAKEFLAGS", "MFLAGS", "MAKELEVEL", "MAKEOVERRIDES")}
    return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                          timeout=TIMEOUT, env=environment, **options)


def apply_patch(patch, folder):
    with open(patch) as handle:
        result = run(["patch", "-s", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", folder], stdin=handle)
    if result.returncode != 0:
        raise AssertionError("%s does not apply without fuzz:\n%s" % (os.path.basename(patch), result.stdout))


def eco_source(folder):
    """The ECO revision's sources, as make eco-src builds them."""
    source = os.path.join(folder, "eco_src")
    os.makedirs(source)
    for name in ("rtl", "model", "tb"):
        shutil.copytree(os.path.join(ROOT, name), os.path.join(source, name),
                        ignore=shutil.ignore_patterns("__pycache__"))
    for patch in ECO_PATCHES:
        apply_patch(patch, source)
    return source


def lp2_eco_rtl(folder):
    """Flat copy of the second low-power revision's files with the ECO's RTL
    patch applied, as make lp2-eco-src builds it."""
    with open(LP2_DESIGN) as handle:
        listed = json.load(handle)["files"]
    source = os.path.join(folder, "lp2_eco_src")
    rtl = os.path.join(source, "rtl")
    os.makedirs(rtl)
    for path in listed:
        shutil.copy(os.path.join(ROOT, path), rtl)
    apply_patch(RTL_PATCH, source)
    return rtl


def halved_margin(rtl, copy):
    """Copy of an RTL folder with the improvement margin at 2^12."""
    shutil.copytree(rtl, copy)
    path = os.path.join(copy, "fit_damping.sv")
    with open(path) as handle:
        text = handle.read()
    if text.count(MARGIN) != 1:
        raise AssertionError("the rule margin is not found once in %s" % path)
    with open(path, "w") as handle:
        handle.write(text.replace(MARGIN, HALF_MARGIN))
    return copy


class EcoFitEngineTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.mkdtemp(prefix="eco_fit_engine_")
        cls.source = eco_source(cls.folder)
        cls.rtl = {"eco": os.path.join(cls.source, "rtl"), "lp2_eco": lp2_eco_rtl(cls.folder)}
        for name in ("eco", "lp2_eco"):
            cls.rtl[name + "_half"] = halved_margin(cls.rtl[name], os.path.join(cls.folder, name + "_half"))
        cls.runs = {}

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.folder, ignore_errors=True)

    def bench(self, name):
        """make fit-engine of the patched bench on one RTL folder with the rule on, run once."""
        if name not in self.runs:
            command = ["make", "-f", os.path.join(self.source, "tb", "unit", "fit_unit.mk"), "fit-engine",
                       "RTL=" + self.rtl[name], "UNIT_BUILD=" + os.path.join(self.folder, "run_" + name),
                       "IMPROVE=1", "FITS=" + FITS, "RESET_CHECKS=%d" % RESET_CHECKS]
            self.runs[name] = run(command)
        return self.runs[name]

    def direct(self, name, *plusargs):
        """The bench that make built for name, run again with other plusargs."""
        self.assertEqual(self.bench(name).returncode, 0, self.bench(name).stdout)
        binary = os.path.join(self.folder, "run_" + name, "engine", "Vfit_engine_tb")
        return run([binary, "+full=30", "+resets=%d" % RESET_CHECKS] + list(plusargs))

    def case(self, improve):
        path = os.path.join(self.folder, "case_%d.txt" % improve)
        if not os.path.exists(path):
            script = os.path.join(self.source, "tb", "unit", "fit_engine_case.py")
            result = run([sys.executable, script, "--seed", "1", "--fits", FITS, "--improve", str(improve), path])
            self.assertEqual(result.returncode, 0, result.stdout)
        return path

    def assert_passes(self, result, improve):
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertEqual(PASSED.findall(result.stdout), [str(improve)], result.stdout)
        self.assertNotIn("ERROR", result.stdout)

    def assert_fails(self, result):
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertEqual(FAILED.findall(result.stdout), ["1"], result.stdout)
        self.assertRegex(result.stdout, r"ERROR gate \d+: (result|SEND)")

    # Rule on, both revisions

    def test_eco_passes(self):
        self.assert_passes(self.bench("eco"), 1)

    def test_lp2_eco_passes(self):
        self.assert_passes(self.bench("lp2_eco"), 1)

    def test_eco_halved_margin_fails(self):
        self.assert_fails(self.bench("eco_half"))

    def test_lp2_eco_halved_margin_fails(self):
        self.assert_fails(self.bench("lp2_eco_half"))

    # Rule off, and the bench's own checks of IMPROVE

    def test_rule_off_passes(self):
        self.assert_passes(self.direct("eco", "+case=" + self.case(0), "+improve=0"), 0)

    def test_case_of_other_value_fails(self):
        result = self.direct("eco", "+case=" + self.case(1), "+improve=0")
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("was not made for IMPROVE 0", result.stdout)

    def test_missing_improve_fails(self):
        result = self.direct("eco", "+case=" + self.case(1))
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn("FAIL no +improve=0 or +improve=1 given", result.stdout)


if __name__ == "__main__":
    unittest.main()

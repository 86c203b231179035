#!/usr/bin/env python3
# ============================================================================
# test_lockstep.py    Lockstep comparison on good and broken revisions
# ============================================================================

import json
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)
sys.path.insert(0, HERE)

import lockstep  # noqa: E402
from lockstep import RULE_OFF_RUNS, RULE_OFF_WRAPPER  # noqa: E402

CHECK = os.path.join(HERE, "lockstep.py")
RTL = os.path.join(ROOT, "rtl")
LP = os.path.join(RTL, "lp")
LR = os.path.join(RTL, "lr")
SHORT_RUN = "+test=cases +cases=gates_one +seed=6"
LP2_ECO_RTL = os.path.join(ROOT, "build", "talca_ve_lp2_eco", "src", "rtl")
RULE_OFF_RUN = "+test=cases +cases=eco_rule_off +seed=2"
LP2_DESIGN = os.path.join(ROOT, "design_lp2.json")
LP2_ECO_DESIGN = os.path.join(ROOT, "design_lp2_eco.json")
ECO_PATCH = os.path.join(ROOT, "eco", "rtl.patch")
ENABLE_RUN = "+test=cases +cases=enable +seed=3"
EARLY_READ_RUN = RULE_OFF_RUNS[0]


def run_check(folder, *options):
    command = [sys.executable, CHECK, "--out", os.path.join(folder, "out"), "--timeout", "300"]
    command += list(options)
    return subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)


def broken_copy(folder, name, old, new):
    """Low-power folder with one edit in one file; the edit must match once."""
    lp = os.path.join(folder, "lp")
    shutil.copytree(LP, lp)
    path = os.path.join(lp, name)
    with open(path) as handle:
        text = handle.read()
    if text.count(old) != 1:
        raise AssertionError("the text to break is not found once in %s" % name)
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))
    return lp


def broken_derivative(folder, name, old, new):
    """Long-range design description whose file list takes one edited copy
    of a file of rtl/lr; the edit must match once."""
    lr = os.path.join(folder, "lr")
    shutil.copytree(LR, lr)
    path = os.path.join(lr, name)
    with open(path) as handle:
        text = handle.read()
    if text.count(old) != 1:
        raise AssertionError("the text to break is not found once in %s" % name)
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))

    with open(os.path.join(ROOT, "design_lr.json")) as handle:
        design = json.load(handle)
    listed = "rtl/lr/" + name
    if listed not in design["files"]:
        raise AssertionError("%s is not in the long-range file list" % listed)
    design["files"] = [path if entry == listed else entry for entry in design["files"]]
    revision = os.path.join(folder, "design_lr.json")
    with open(revision, "w") as handle:
        json.dump(design, handle)
    return revision


def broken_lp2_eco(folder, name, old, new):
    """Second low-power ECO design description whose file list takes one
    edited copy of a file of its patched RTL; the edit must match once."""
    rtl = os.path.join(folder, "rtl")
    shutil.copytree(LP2_ECO_RTL, rtl)
    path = os.path.join(rtl, name)
    with open(path) as handle:
        text = handle.read()
    if text.count(old) != 1:
        raise AssertionError("the text to break is not found once in %s" % name)
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))

    with open(os.path.join(ROOT, "design_lp2_eco.json")) as handle:
        design = json.load(handle)
    listed = os.path.relpath(os.path.join(LP2_ECO_RTL, name), ROOT)
    if listed not in design["files"]:
        raise AssertionError("%s is not in the second low-power ECO file list" % listed)
    design["files"] = [path if entry == listed else entry for entry in design["files"]]
    revision = os.path.join(folder, "design_lp2_eco.json")
    with open(revision, "w") as handle:
        json.dump(design, handle)
    return revision


def edited_wrapper(folder, old, new):
    """Copy of the rule-off wrapper with one edit, which must match once."""
    with open(RULE_OFF_WRAPPER) as handle:
        text = handle.read()
    if text.count(old) != 1:
        raise AssertionError("the text to edit is not found once in the rule-off wrapper")
    path = os.path.join(folder, os.path.basename(RULE_OFF_WRAPPER))
    with open(path, "w") as handle:
        handle.write(text.replace(old, new))
    return path


def patched_lp2_eco(folder, edits=()):
    """Second low-power ECO design description over a flat copy of the
    second low-power revision's files with the ECO's RTL patch applied, as
    make lp2-eco-src builds it, and the given (file, old, new) edits, each of
    which must match once."""
    with open(LP2_DESIGN) as handle:
        listed = json.load(handle)["files"]
    source = os.path.join(folder, "src")
    rtl = os.path.join(source, "rtl")
    os.makedirs(rtl)
    for path in listed:
        shutil.copy(os.path.join(ROOT, path), rtl)
    with open(ECO_PATCH) as handle:
        result = subprocess.run(["patch", "-s", "-p1", "--fuzz=0", "--no-backup-if-mismatch", "-d", source],
                                stdin=handle, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if result.returncode != 0:
        raise AssertionError("the ECO patch does not apply:\n" + result.stdout)

    for name, old, new in edits:
        path = os.path.join(rtl, name)
        with open(path) as handle:
            text = handle.read()
        if text.count(old) != 1:
            raise AssertionError("the text to break is not found once in %s" % name)
        with open(path, "w") as handle:
            handle.write(text.replace(old, new))

    with open(LP2_ECO_DESIGN) as handle:
        design = json.load(handle)
    names = sorted(os.path.basename(path) for path in design["files"])
    if names != sorted(os.path.basename(path) for path in listed):
        raise AssertionError("the ECO design lists other files than the second low-power revision")
    design["files"] = [os.path.join(rtl, os.path.basename(path)) for path in design["files"]]
    revision = os.path.join(folder, "design_lp2_eco.json")
    with open(revision, "w") as handle:
        json.dump(design, handle)
    return revision


class LockstepTest(unittest.TestCase):

    def test_revision_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run_check(folder, "--plusargs", SHORT_RUN)
            self.assertEqual(result.returncode, 0, result.stdout)
            self.assertRegex(result.stdout, r"[1-9]\d* clk +[1-9]\d* pclk")
            self.assertIn("PASS lockstep", result.stdout)

    def test_flipped_product_bit_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            lp = broken_copy(folder, "lag_multiplier.sv",
                             "product_re <= 21'(ii) + 21'(qq);",
                             "product_re <= (21'(ii) + 21'(qq)) ^ 21'h400;")
            result = run_check(folder, "--lp", lp, "--plusargs", SHORT_RUN)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertRegex(result.stdout, r"FAIL mismatch: res_(valid|data) at .*base .*low-power")
            self.assertIn("FAIL lockstep", result.stdout)

    # The products' valid one stage later, as in the base, without the
    # operand registers that made it right there
    def test_late_accumulator_valid_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            lp = broken_copy(folder, "sample_frontend.sv",
                             "            product_even_valid <= sample_valid;\n",
                             "            product_late       <= sample_valid;\n"
                             "            product_even_valid <= product_late;\n")
            path = os.path.join(lp, "sample_frontend.sv")
            with open(path) as handle:
                text = handle.read()
            with open(path, "w") as handle:
                handle.write(text.replace("    // Operand and product stage tags.",
                                          "    logic product_late;\n\n    // Operand and product stage tags.", 1))
            result = run_check(folder, "--lp", lp, "--plusargs", SHORT_RUN)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertRegex(result.stdout, r"FAIL mismatch: res_(valid|data) at ")

    def test_missing_source_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            rtl = os.path.join(folder, "rtl")
            shutil.copytree(RTL, rtl, ignore=shutil.ignore_patterns("lp"))
            os.remove(os.path.join(rtl, "fit_regfile.sv"))
            result = run_check(folder, "--rtl", rtl, "--plusargs", SHORT_RUN)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertIn("missing base source", result.stdout)

    def test_missing_wrapper_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run_check(folder, "--wrapper", os.path.join(folder, "talca_ve_pair.sv"),
                               "--plusargs", SHORT_RUN)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertIn("missing file", result.stdout)

    def test_unreadable_design_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            design = os.path.join(folder, "design.json")
            with open(os.path.join(ROOT, "design.json")) as handle:
                text = handle.read()
            with open(design, "w") as handle:
                handle.write(text[:len(text) // 2])
            result = run_check(folder, "--design", design, "--plusargs", SHORT_RUN)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertIn("cannot parse", result.stdout)

    def test_stray_revision_file_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            lp = os.path.join(folder, "lp")
            shutil.copytree(LP, lp)
            shutil.copy(os.path.join(lp, "lane.sv"), os.path.join(lp, "lanes.sv"))
            result = run_check(folder, "--lp", lp, "--plusargs", SHORT_RUN)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertIn("no base file of the same name", result.stdout)

    def test_source_that_does_not_build_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            lp = broken_copy(folder, "lane.sv", "endmodule", "endmodule\nmodule")
            result = run_check(folder, "--lp", lp, "--plusargs", SHORT_RUN)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertIn("FAIL lockstep", result.stdout)

    def test_timeout_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run_check(folder, "--plusargs", "+test=workload +seed=1", "--timeout", "1")
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertIn("timed out", result.stdout)


class DerivativeLockstepTest(unittest.TestCase):

    def test_derivative_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run_check(folder, "--pair", "lr", "--plusargs", SHORT_RUN)
            self.assertEqual(result.returncode, 0, result.stdout)
            self.assertRegex(result.stdout, r"[1-9]\d* clk +[1-9]\d* pclk +\d+ early +[1-9]\d* ID")
            self.assertIn("PASS lockstep", result.stdout)

    def test_forced_bit_61_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            revision = broken_derivative(folder, "fit_sequencer.sv",
                                         "{2'd0, gate_q[8], converged_q,",
                                         "{2'd0, 1'b1, converged_q,")
            result = run_check(folder, "--pair", "lr", "--revision", revision, "--plusargs", SHORT_RUN)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertRegex(result.stdout, r"FAIL mismatch: res_data at .*low-power .*long-range")
            self.assertIn("FAIL lockstep", result.stdout)

    # The fit reads gate g from the upper half of the SRAM, which the shots
    # never wrote below 256 gates
    def test_fit_address_bit_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            revision = broken_derivative(folder, "lane.sv",
                                         "assign fit_addr = {fit_rd_lag[0], fit_rd_gate};",
                                         "assign fit_addr = {fit_rd_lag[0], 1'b1, fit_rd_gate[7:0]};")
            result = run_check(folder, "--pair", "lr", "--revision", revision, "--plusargs", SHORT_RUN)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertRegex(result.stdout, r"FAIL mismatch: res_(valid|data) at ")

    # The exception covers bit 8 of an ID read alone.
    def test_other_id_bit_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            revision = broken_derivative(folder, "csr.sv", "24'h545601", "24'h545603")
            result = run_check(folder, "--pair", "lr", "--revision", revision, "--plusargs", SHORT_RUN)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertRegex(result.stdout, r"FAIL mismatch: apb_prdata \(ID read\) at .*54560008.*54560308")

    def test_bit_8_outside_id_read_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            revision = broken_derivative(folder, "csr.sv",
                                         "ADDR_BATCHES: read_data = counter_value[BATCHES];",
                                         "ADDR_BATCHES: read_data = counter_value[BATCHES] | 32'h100;")
            result = run_check(folder, "--pair", "lr", "--revision", revision, "--plusargs", SHORT_RUN)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertRegex(result.stdout, r"FAIL mismatch: apb_prdata at ")

    # A GATES read that differs in bit 8 is no ID read.
    def test_gates_bit_8_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            revision = broken_derivative(folder, "csr.sv",
                                         "localparam logic [8:0]           GATES_RESET = 9'h0FF;",
                                         "localparam logic [8:0]           GATES_RESET = 9'h1FF;")
            result = run_check(folder, "--pair", "lr", "--revision", revision,
                               "--plusargs", "+test=core_reset_phases +cases=gates_one +seed=12")
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertRegex(result.stdout, r"FAIL mismatch: apb_prdata at ")

    def test_same_file_list_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run_check(folder, "--pair", "lr", "--revision", os.path.join(ROOT, "design_lp.json"),
                               "--plusargs", SHORT_RUN)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertIn("lists no file of its own", result.stdout)

    def test_unknown_macro_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            with open(os.path.join(ROOT, "design_lr.json")) as handle:
                design = json.load(handle)
            design["macros"] = ["RM_IHPSG13_1P_1000x64_c2_bm_bist"]
            revision = os.path.join(folder, "design_lr.json")
            with open(revision, "w") as handle:
                json.dump(design, handle)
            result = run_check(folder, "--pair", "lr", "--revision", revision, "--plusargs", SHORT_RUN)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertIn("no model of the macro", result.stdout)

    def test_case_left_out(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run_check(folder, "--pair", "lr", "--without-case", "special",
                               "--plusargs", "+test=cases +cases=special,gates_one +seed=2")
            self.assertEqual(result.returncode, 0, result.stdout)
            self.assertIn("run 1 without special", result.stdout)
            self.assertRegex(result.stdout, r"\+cases=gates_one \+seed=2 .* [1-9]\d* clk")

    def test_unknown_case_left_out_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run_check(folder, "--pair", "lr", "--without-case", "batch_mx", "--plusargs", SHORT_RUN)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertIn("no run holds the case batch_mx", result.stdout)


class SecondLowPowerEcoLockstepTest(unittest.TestCase):

    # Both sides are patched copies in build/. Make renews them only when
    # their sources changed, so this is quick after a build.
    @classmethod
    def setUpClass(cls):
        result = subprocess.run(["make", "--no-print-directory", "-C", ROOT, "eco-src", "lp2-eco-src"],
                                stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        if result.returncode != 0:
            raise AssertionError("make eco-src lp2-eco-src failed:\n" + result.stdout)

    def test_lp2_eco_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            result = run_check(folder, "--pair", "lp2_eco", "--plusargs", RULE_OFF_RUN)
            self.assertEqual(result.returncode, 0, result.stdout)
            self.assertIn("design_eco.json against", result.stdout)
            self.assertRegex(result.stdout, r"eco_rule_off \+seed=2 .* [1-9]\d* clk +[1-9]\d* pclk")
            self.assertIn("PASS lockstep: ECO and second low-power ECO RTL agree", result.stdout)

    # The rule's margin halved to 2^12: its last two batches decide at
    # TCOST = SCOST - 2^13 and one below.
    def test_rule_margin_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            revision = broken_lp2_eco(folder, "fit_damping.sv",
                                      "localparam logic [31:0] RULE_OFFSET = 32'hFFFF_E000;",
                                      "localparam logic [31:0] RULE_OFFSET = 32'hFFFF_F000;")
            result = run_check(folder, "--pair", "lp2_eco", "--revision", revision,
                               "--plusargs", "+test=cases +cases=eco_reset_default +seed=5")
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertRegex(result.stdout, r"FAIL mismatch: res_(valid|data) at ")
            self.assertIn("FAIL lockstep: 1 of 1 runs failed", result.stdout)

    # CTRL reads 0x2 after every reset at the start of each run.
    def test_improve_reset_value_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            revision = broken_lp2_eco(folder, "csr.sv", "improve_q <= 1'b1;", "improve_q <= 1'b0;")
            result = run_check(folder, "--pair", "lp2_eco", "--revision", revision, "--plusargs", SHORT_RUN)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertRegex(result.stdout, r"FAIL mismatch: apb_prdata at .*base 0+2, low-power 0+0\b")
            self.assertIn("FAIL lockstep", result.stdout)

    # With IMPROVE at 0 the damping unit keeps taking the rule's decision,
    # which only the fits of a case with the rule off can show.
    def test_rule_taken_with_improve_off_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            revision = broken_lp2_eco(folder, "fit_damping.sv",
                                      "assign accept = improve ? improved : lower_cost;",
                                      "assign accept = improved;")
            result = run_check(folder, "--pair", "lp2_eco", "--revision", revision, "--plusargs", RULE_OFF_RUN)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertRegex(result.stdout, r"FAIL mismatch: res_(valid|data) at ")
            self.assertIn("FAIL lockstep", result.stdout)

    def test_missing_lp2_eco_source_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            with open(os.path.join(ROOT, "design_lp2_eco.json")) as handle:
                design = json.load(handle)
            design["files"] = [os.path.join(folder, "missing", os.path.basename(path)) for path in design["files"]]
            revision = os.path.join(folder, "design_lp2_eco.json")
            with open(revision, "w") as handle:
                json.dump(design, handle)
            result = run_check(folder, "--pair", "lp2_eco", "--revision", revision, "--plusargs", RULE_OFF_RUN)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertIn("missing derivative source", result.stdout)


class RuleOffLockstepTest(unittest.TestCase):

    # The bench's runs keep their order and words, and the early read run
    # follows them unless --plusargs replaces the list.
    def test_early_read_run_added(self):
        with open(LP2_DESIGN) as handle:
            design = json.load(handle)
        listed = design["bench"]["plusargs"]
        _, runs = lockstep.bench_runs(design, None, RULE_OFF_RUNS)
        self.assertEqual([" ".join(words[:-1]) for words, _ in runs], listed + [EARLY_READ_RUN])
        self.assertIn("+ctrl_read_first", runs[-1][0])
        _, runs = lockstep.bench_runs(design, [SHORT_RUN], RULE_OFF_RUNS)
        self.assertEqual(len(runs), 1)

    def run_rule_off(self, folder, edits, plusargs):
        revision = patched_lp2_eco(folder, edits)
        return run_check(folder, "--pair", "lp2_rule_off", "--revision", revision, "--plusargs", plusargs)

    # The case writes CTRL three times, so it shows the first write's
    # response excepted and the later ones compared in full.
    def test_rule_off_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.run_rule_off(folder, [], ENABLE_RUN)
            self.assertEqual(result.returncode, 0, result.stdout)
            self.assertIn("design_lp2.json against", result.stdout)
            self.assertRegex(result.stdout, r"\+seed=3 .* [1-9]\d* clk +[1-9]\d* pclk +0 CTRL reads +1 CTRL writes "
                                            r"+[1-9]\d* excepted")
            self.assertIn("PASS lockstep: second low-power RTL and its ECO with the rule off agree", result.stdout)

    # With IMPROVE at 0 the damping unit keeps taking the rule's decision.
    def test_rule_taken_with_improve_off_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.run_rule_off(folder, [("fit_damping.sv", "assign accept = improve ? improved : lower_cost;",
                                                 "assign accept = improved;")], SHORT_RUN)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertRegex(result.stdout, r"FAIL mismatch: res_(valid|data) at ")
            self.assertIn("FAIL lockstep: 1 of 1 runs failed", result.stdout)

    def test_inverted_base_compare_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.run_rule_off(folder, [("fit_damping.sv", "assign lower_cost = borrow_generate[5][31];",
                                                 "assign lower_cost = ~borrow_generate[5][31];")], SHORT_RUN)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertRegex(result.stdout, r"FAIL mismatch: res_(valid|data) at ")
            self.assertIn("FAIL lockstep: 1 of 1 runs failed", result.stdout)

    # Bit 1 of CTRL after its first write is compared: the second write's
    # response reads 0x3 against 0x1.
    def test_improve_bit_after_write_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.run_rule_off(folder, [("csr.sv", "ADDR_CTRL:    read_data = {30'd0, improve_q, ctrl_q};",
                                                 "ADDR_CTRL:    read_data = {30'd0, 1'b1, ctrl_q};")], ENABLE_RUN)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertRegex(result.stdout, r"FAIL mismatch: apb_prdata at .*second low-power 0+1, ECO 0+3\b")

    # Bit 1 of another register's data is compared: the closing DROPPED
    # read returns 2 against 0.
    def test_bit_1_outside_ctrl_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.run_rule_off(folder, [("csr.sv", "ADDR_DROPPED: read_data = counter_value[DROPPED];",
                                                 "ADDR_DROPPED: read_data = counter_value[DROPPED] | 32'h2;")],
                                       SHORT_RUN)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertRegex(result.stdout, r"FAIL mismatch: apb_prdata at .*second low-power 0+, ECO 0+2\b")

    # The pair's own run reads CTRL as each of its two cases starts, so
    # both reads and both first write responses are excepted.
    def test_early_read_passes(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.run_rule_off(folder, [], EARLY_READ_RUN)
            self.assertEqual(result.returncode, 0, result.stdout)
            self.assertRegex(result.stdout, r"\+ctrl_read_first .* [1-9]\d* clk +[1-9]\d* pclk +2 CTRL reads "
                                            r"+2 CTRL writes +[1-9]\d* excepted")
            self.assertNotIn("no CTRL read was masked", result.stdout)

    # Without the exception the same run fails at its first CTRL read,
    # ahead of the first write response.
    def test_early_read_without_exception_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            wrapper = edited_wrapper(folder, "        if (!reset_value_held)\n", "        if (1'b1)\n")
            revision = patched_lp2_eco(folder)
            result = run_check(folder, "--pair", "lp2_rule_off", "--revision", revision, "--wrapper", wrapper,
                               "--plusargs", EARLY_READ_RUN)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertRegex(result.stdout, r"FAIL mismatch: apb_prdata \(CTRL read before its first write\) at "
                                            r".*second low-power 0+, ECO 0+2\b")
            self.assertIn("FAIL lockstep: 1 of 1 runs failed", result.stdout)

    # The other bits of that read are compared: bit 2 copies IMPROVE.
    def test_other_ctrl_bit_before_write_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            result = self.run_rule_off(folder, [("csr.sv", "ADDR_CTRL:    read_data = {30'd0, improve_q, ctrl_q};",
                                                 "ADDR_CTRL:    read_data = {29'd0, improve_q, improve_q, ctrl_q};")],
                                       EARLY_READ_RUN)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertRegex(result.stdout, r"FAIL mismatch: apb_prdata \(CTRL read before its first write\) at "
                                            r".*second low-power 0+, ECO 0+6\b")

    # A run that asks for the early read and masks none fails.
    def test_early_read_not_made_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            wrapper = edited_wrapper(folder, '$test$plusargs("ctrl_read_first")', '$test$plusargs("ctrl_read_never")')
            revision = patched_lp2_eco(folder)
            result = run_check(folder, "--pair", "lp2_rule_off", "--revision", revision, "--wrapper", wrapper,
                               "--plusargs", EARLY_READ_RUN)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertIn("FAIL +ctrl_read_first gave no masked CTRL read", result.stdout)

    def test_missing_patched_source_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            revision = patched_lp2_eco(folder)
            os.remove(os.path.join(folder, "src", "rtl", "fit_damping.sv"))
            result = run_check(folder, "--pair", "lp2_rule_off", "--revision", revision, "--plusargs", SHORT_RUN)
            self.assertNotEqual(result.returncode, 0, result.stdout)
            self.assertIn("missing derivative source", result.stdout)


if __name__ == "__main__":
    unittest.main()

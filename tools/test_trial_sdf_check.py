# ============================================================================
# test_trial_sdf_check.py    SDF annotation check on good and bad run logs
# ============================================================================

import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import trial_sdf_check

GOOD = ("[sdf] typ.sdf (Max, scope trial_tb.dut): cells 2711/2711 matched (0 not found, 0 CELLTYPE mismatch); "
        "IOPATH 11181 (11181 applied); empty selected delval components 258; negative delays clamped 0; "
        "skipped constructs 0; parse errors 0\n")
SDF = "(IOPATH A Y () (0.1::0.2))\n" * 300


def test_full_annotation_passes():
    assert trial_sdf_check.check(GOOD, SDF) == []


def test_unmatched_cells_fail():
    log = GOOD.replace("cells 2711/2711 matched (0 not found", "cells 2700/2711 matched (11 not found")
    assert trial_sdf_check.check(log, SDF)


def test_parse_errors_fail():
    assert trial_sdf_check.check(GOOD.replace("parse errors 0", "parse errors 2"), SDF)


def test_more_empty_values_than_the_file_fail():
    assert trial_sdf_check.check(GOOD, SDF[: len(SDF) // 2])


def test_log_without_annotation_fails():
    assert trial_sdf_check.check("TRIAL sums even 574 odd 574 errors 0\n", SDF)


def test_command_fails_on_missing_log(tmp_path):
    (tmp_path / "typ.sdf").write_text(SDF)
    assert trial_sdf_check.main(["--log", str(tmp_path / "run.log"), "--sdf", str(tmp_path / "typ.sdf")]) == 1

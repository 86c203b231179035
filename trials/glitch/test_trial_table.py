# ============================================================================
# test_trial_table.py    Trial table and gate sum checks on good and bad inputs
# ============================================================================

import json
import os
import sys

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import check_sums
import trial_table

ROWS = """# label | trials
Low-power revision's lane | V0 V0-s1
Power priced at weight 1  | V3g-p1
"""


def write_trial(build, name, variant, seed, weight="", period="", delayed=4.4, checked=None):
    folder = os.path.join(build, name)
    os.makedirs(folder, exist_ok=True)
    figures = {
        "name": name, "variant": variant, "seed": seed, "power_weight": weight, "period_ns": period,
        "checked": checked if checked is not None else ["rtl", "zero_delay", "delayed", "sdf"],
        "unit_cells": 2400, "unit_flops": 148,
        "runs": {"zero_delay": {"all_mw": 3.08, "unit_mw": 1.99},
                 "delayed": {"all_mw": delayed, "unit_mw": 3.3}},
    }
    with open(os.path.join(folder, "figures.json"), "w") as handle:
        json.dump(figures, handle)
    return os.path.join(folder, "figures.json")


@pytest.fixture
def build(tmp_path):
    (tmp_path / "rows.txt").write_text(ROWS)
    write_trial(str(tmp_path), "V0", "V0", 0, delayed=4.4)
    write_trial(str(tmp_path), "V0-s1", "V0", 1, delayed=4.2)
    write_trial(str(tmp_path), "V3g-p1", "V3g", 0, weight="1", delayed=3.8)
    return tmp_path


def run_table(build):
    return trial_table.main(["--rows", str(build / "rows.txt"), "--build", str(build),
                             "--out", str(build / "table.rst")])


def test_table_of_good_trials(build):
    assert run_table(build) == 0
    text = (build / "table.rst").read_text()
    row = [line for line in text.splitlines() if line.startswith("Low-power revision's lane")][0]
    assert row.split()[-3:] == ["3.080", "4.300", "0.200"]
    assert "V3g-p1" in text


def test_missing_trial_fails(build, capsys):
    os.remove(build / "V0-s1" / "figures.json")
    assert run_table(build) == 1
    assert "V0-s1" in capsys.readouterr().err
    assert not (build / "table.rst").exists()


def test_unchecked_run_fails(build, capsys):
    write_trial(str(build), "V0-s1", "V0", 1, checked=["rtl", "zero_delay", "sdf"])
    assert run_table(build) == 1
    assert "delayed" in capsys.readouterr().err


def test_trial_of_other_seed_fails(build, capsys):
    write_trial(str(build), "V0-s1", "V0", 2)
    assert run_table(build) == 1
    assert "seed" in capsys.readouterr().err


def test_trial_without_power_fails(build, capsys):
    path = write_trial(str(build), "V3g-p1", "V3g", 0, weight="1")
    figures = json.load(open(path))
    del figures["runs"]["delayed"]
    json.dump(figures, open(path, "w"))
    assert run_table(build) == 1
    assert "V3g-p1" in capsys.readouterr().err


def test_unparsed_row_fails(build):
    (build / "rows.txt").write_text(ROWS + "Row without trials\n")
    assert run_table(build) == 1


def test_trial_in_two_rows_fails(build):
    (build / "rows.txt").write_text(ROWS + "Again | V0\n")
    assert run_table(build) == 1


def test_names_give_their_options():
    assert trial_table.parse_name("V3g-p2-s1") == {"variant": "V3g", "seed": 1, "power_weight": "2",
                                                   "period_ns": ""}
    assert trial_table.parse_name("V0-t3.5")["period_ns"] == "3.5"
    with pytest.raises(trial_table.TableError):
        trial_table.parse_name("V0-x1")


# ----------------------------------------------------------------------------
# Gate sums
# ----------------------------------------------------------------------------

SUMS = "0 0 12 -3\n0 1 40 7\n1 0 -5 2\n1 1 9 9\n"
BENCH = "TRIAL sums even 2 odd 2 errors 0\n"


@pytest.fixture
def sums(tmp_path):
    (tmp_path / "expected.txt").write_text(SUMS)
    (tmp_path / "run.txt").write_text(SUMS)
    (tmp_path / "run.log").write_text(BENCH)
    return tmp_path


def run_sums(folder):
    return check_sums.main([str(folder / "run.txt"), "--log", str(folder / "run.log"),
                            "--reference", str(folder / "expected.txt")])


def test_equal_sums_pass(sums):
    assert run_sums(sums) == 0


def test_changed_sum_fails(sums, capsys):
    (sums / "run.txt").write_text(SUMS.replace("1 0 -5 2", "1 0 -5 3"))
    assert run_sums(sums) == 1
    assert "accumulator 1 gate 0" in capsys.readouterr().err


def test_missing_gate_fails(sums):
    (sums / "run.txt").write_text(SUMS.replace("0 1 40 7\n", ""))
    (sums / "run.log").write_text("TRIAL sums even 1 odd 2 errors 0\n")
    assert run_sums(sums) == 1


def test_unknown_outputs_fail(sums):
    (sums / "run.log").write_text("TRIAL sums even 2 odd 2 errors 3\n")
    assert run_sums(sums) == 1


def test_run_without_closing_line_fails(sums):
    (sums / "run.log").write_text("")
    assert run_sums(sums) == 1


def test_unparsed_sum_fails(sums):
    (sums / "run.txt").write_text(SUMS + "1 2 x 0\n")
    assert run_sums(sums) == 1

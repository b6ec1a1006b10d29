import os
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CASES = os.path.join(ROOT, "tests", "cases")


def run_sum(partition, top):
    command = [sys.executable, os.path.join(ROOT, "scripts", "ir_sum.py"),
               "--partition", os.path.join(CASES, partition), "--top", os.path.join(CASES, top)]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=60)
    return result.returncode, result.stdout.splitlines()


def test_drops_within_budget_pass():
    status, lines = run_sum("ir_part.json", "ir_top.json")
    assert status == 0, lines
    assert "PASS ir sum: VDD 2.230% (kdm_part 0.420% + kdm_top 1.810%), at most 2.5%" in lines
    assert "PASS ir sum: VSS 2.030% (kdm_part 0.370% + kdm_top 1.660%), at most 2.5%" in lines


def test_sum_over_budget_fails():
    status, lines = run_sum("ir_part.json", "ir_top_over.json")
    assert status == 1, lines
    assert "FAIL ir sum: VDD 2.630% (kdm_part 0.420% + kdm_top 2.210%), at most 2.5%" in lines
    assert any(line.startswith("PASS ir sum: VSS") for line in lines)


def test_run_without_ir_fails():
    status, lines = run_sum("ir_part.json", "ir_top_not_run.json")
    assert status == 2, lines
    assert any(line.startswith("FAIL ir sum:") and "the ir check was not run" in line for line in lines)


def test_rail_without_figure_fails():
    status, lines = run_sum("ir_part.json", "ir_top_error.json")
    assert status == 2, lines
    assert any(line.startswith("FAIL ir sum:") and "drop/VSS gives no drop" in line for line in lines)


def test_levels_swapped_fail():
    status, lines = run_sum("ir_top.json", "ir_part.json")
    assert status == 2, lines
    assert any("is a run of 'kdm_top', not kdm_part" in line for line in lines)


def test_missing_report_fails():
    status, lines = run_sum("ir_part.json", "absent.json")
    assert status == 2, lines
    assert any(line.startswith("FAIL ir sum:") and "absent.json not found" in line for line in lines)

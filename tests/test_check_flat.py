# ============================================================================
# test_check_flat.py : the flat timing check fails on bad reports
# ============================================================================

import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "flat"
REPORTS = ("func_slow.txt", "func_fast.txt", "shift_slow.txt", "shift_fast.txt")


def copy_reports(folder):
    for name in REPORTS:
        shutil.copy(CASES / name, folder / name)
    return folder


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


def run_check(folder, *options):
    command = [sys.executable, str(ROOT / "scripts" / "check_flat.py"), str(folder),
               "--pending", str(CASES / "pending"), *options]
    return subprocess.run(command, capture_output=True, text=True)


def test_clean_reports_pass(tmp_path):
    result = run_check(copy_reports(tmp_path))
    assert result.returncode == 0, result.stdout
    assert result.stdout.count("pass ") == 4
    assert result.stdout.rstrip().endswith("FLAT TIMING PASS")


def test_missing_section_fails(tmp_path):
    report = copy_reports(tmp_path) / "func_slow.txt"
    text = report.read_text()
    start = text.index("Clock latency")
    end = text.index("Worst setup paths")
    report.write_text(text[:start] + text[end:])
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "no 'Clock latency' section" in result.stdout


def test_violated_setup_slack_fails(tmp_path):
    report = copy_reports(tmp_path) / "func_slow.txt"
    edit(report, "worst setup slack                       8.6 ps",
         "worst setup slack                     -14.2 ps")
    edit(report, "total negative setup slack              0.0 ps",
         "total negative setup slack            -61.0 ps")
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "FAIL flat_func_slow_setup -14.2 ps, total -61.0 ps" in result.stdout


def test_listed_violation_is_open(tmp_path):
    report = copy_reports(tmp_path) / "func_fast.txt"
    edit(report, "worst hold slack                        3.5 ps",
         "worst hold slack                       -3.2 ps")
    result = run_check(tmp_path)
    assert "open flat_func_fast_hold -3.2 ps" in result.stdout
    assert result.returncode == 0


def test_missing_slice_copy_fails(tmp_path):
    report = copy_reports(tmp_path) / "shift_fast.txt"
    edit(report, "u_slice5         5533          9          0            0\n", "")
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "slice copy u_slice5 is missing" in result.stdout


def test_unparsable_line_fails(tmp_path):
    report = copy_reports(tmp_path) / "shift_slow.txt"
    edit(report, "worst hold slack                        6.2 ps",
         "worst hold slack                        n/a ps")
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "'n/a' is not a number" in result.stdout


def test_unparsable_path_line_fails(tmp_path):
    report = copy_reports(tmp_path) / "func_fast.txt"
    edit(report, "Worst hold paths\n", "Worst hold paths\nno paths found\n")
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "unparsable line 'no paths found'" in result.stdout


def test_missing_report_fails(tmp_path):
    (copy_reports(tmp_path) / "shift_fast.txt").unlink()
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "FAIL no report" in result.stdout


def test_report_without_paths_fails(tmp_path):
    report = copy_reports(tmp_path) / "func_fast.txt"
    text = report.read_text()
    start = text.index("Worst hold paths\n") + len("Worst hold paths\n")
    report.write_text(text[:start])
    edit(report, "hold paths                                1", "hold paths                                0")
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "has no hold paths" in result.stdout


def test_clock_targets_fail(tmp_path):
    report = copy_reports(tmp_path) / "func_slow.txt"
    edit(report, "clk      all          61352    402.6    462.8    513.7    111.1",
         "clk      all          61352    402.6    482.8    663.7    261.1")
    edit(report, "worst clock transition                 68.4 ps",
         "worst clock transition                 81.9 ps")
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "FAIL flat_func_slow_insertion_clk 663.7 ps" in result.stdout
    assert "FAIL flat_func_slow_skew_clk 261.1 ps" in result.stdout
    assert "FAIL flat_func_slow_clock_transition 81.9 ps" in result.stdout


def test_report_without_parasitics_needs_trial(tmp_path):
    report = copy_reports(tmp_path) / "shift_slow.txt"
    edit(report, "parasitics                             spef", "parasitics                             none")
    assert run_check(tmp_path).returncode == 1
    assert run_check(tmp_path, "--trial").returncode == 0


def test_unannotated_copy_fails(tmp_path):
    report = copy_reports(tmp_path) / "func_fast.txt"
    edit(report, "u_slice2         5533          9          0            0",
         "u_slice2         5533          9          0         9583")
    result = run_check(tmp_path)
    assert result.returncode == 1
    assert "9583 loaded nets of u_slice2 have no parasitics" in result.stdout

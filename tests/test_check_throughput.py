# ============================================================================
# test_check_throughput.py : the throughput check fails below 11.2 G/s
# ============================================================================

import json
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def write_report(path, per_cycle, status="pass"):
    report = {
        "verdict": "PARTIAL",
        "figures": {"bench_checks_per_cycle": per_cycle},
        "checks": {"bench": {
            "status": status,
            "items": [{"name": "run/test=workload", "status": status, "text": "BENCH PASS"}],
            "figures": {"bench_checks_per_cycle": {"value": per_cycle, "recorded": True}},
        }},
    }
    path.write_text(json.dumps(report))


def run_check(tmp_path, report, key="top"):
    pending = tmp_path / "pending"
    pending.write_text("listed_throughput  short of one header per slice per cycle\n")
    command = [sys.executable, str(ROOT / "scripts" / "check_throughput.py"), str(report),
               "--key", key, "--pending", str(pending)]
    return subprocess.run(command, capture_output=True, text=True)


def test_full_rate_passes(tmp_path):
    report = tmp_path / "report.json"
    write_report(report, 8.0)
    result = run_check(tmp_path, report)
    assert "pass top_throughput 11.20 G checks/s" in result.stdout
    assert result.returncode == 0


def test_short_rate_fails_unless_listed(tmp_path):
    report = tmp_path / "report.json"
    write_report(report, 7.5)
    result = run_check(tmp_path, report)
    assert "FAIL top_throughput 10.50 G checks/s" in result.stdout
    assert result.returncode == 1
    result = run_check(tmp_path, report, key="listed")
    assert "open listed_throughput 10.50 G checks/s" in result.stdout
    assert result.returncode == 0


def test_failing_run_missing_figure_and_bad_json_fail(tmp_path):
    report = tmp_path / "report.json"
    write_report(report, 8.0, status="fail")
    assert run_check(tmp_path, report, key="listed").returncode == 1
    report.write_text(json.dumps({"figures": {}, "checks": {"bench": {"items": [
        {"name": "run/test=workload", "status": "pass"}]}}}))
    result = run_check(tmp_path, report, key="listed")
    assert "no figure bench_checks_per_cycle" in result.stdout
    assert result.returncode == 1
    report.write_text("{ not json")
    assert run_check(tmp_path, report, key="listed").returncode == 1
    assert run_check(tmp_path, tmp_path / "absent.json", key="listed").returncode == 1

# ============================================================================
# test_check_slack.py : the slack check fails on an unlisted miss
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "slack"


def run_check(key):
    command = [sys.executable, str(ROOT / "scripts" / "check_slack.py"),
               str(CASES / "negative_setup.txt"), "--key", key,
               "--pending", str(CASES / "pending")]
    return subprocess.run(command, capture_output=True, text=True)


def test_unlisted_negative_slack_fails():
    result = run_check("other")
    assert result.returncode == 1
    assert "FAIL other_setup -12.5 ps" in result.stdout


def test_listed_negative_slack_is_open():
    result = run_check("listed")
    assert "open listed_setup -12.5 ps" in result.stdout
    assert result.returncode == 0

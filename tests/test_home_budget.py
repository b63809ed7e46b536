# ============================================================================
# test_home_budget.py : home-agent budgets from flat and slice-alone slack
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "home_budget.py"

ALONE = """\
port                slack
ha_hdr[0]            20.0
ha_hdr[1]            90.0
ha_valid             50.0
worst setup slack 18.7 ps
home-agent outputs 3, paths 3
"""

# Gaps (alone less flat): ha_hdr[0] 21.3 in u_slice1, ha_hdr[1] 90.4 in
# u_slice3, ha_valid -10.0 at most (so it keeps 400 ps).
FLAT = """\
ha1_hdr[0]       u_slice1       -1.3
ha0_hdr[0]       u_slice0        5.0
ha3_hdr[1]       u_slice3       -0.4
ha0_hdr[1]       u_slice0       70.0
ha0_valid        u_slice0       60.0
ha2_valid        u_slice2       65.0
"""


def run(tmp_path, alone=ALONE, flat=FLAT):
    (tmp_path / "alone.txt").write_text(alone)
    (tmp_path / "flat.txt").write_text(flat)
    out = tmp_path / "home.sdc"
    result = subprocess.run([sys.executable, str(SCRIPT), "--alone", str(tmp_path / "alone.txt"),
                             "--flat", str(tmp_path / "flat.txt"), "-o", str(out)],
                            capture_output=True, text=True)
    return result, out


def budget_of(text, port):
    current = None
    for line in text.splitlines():
        if line.startswith("#"):
            continue
        if "-max" in line:
            current = int(line.split("-max")[1].split()[0])
        elif port in line.split():
            return current
    return None


def test_budgets_follow_the_largest_gap(tmp_path):
    result, out = run(tmp_path)
    assert result.returncode == 0, result.stderr
    text = out.read_text()
    # 400 + ceil((21.3 + 5) / 5) * 5 = 430; 400 + ceil(95.4 / 5) * 5 = 500
    assert budget_of(text, "ha_hdr[0]") == 430
    assert budget_of(text, "ha_hdr[1]") == 500
    assert budget_of(text, "ha_valid") == 400
    assert "Largest gap: 90.4 ps at ha_hdr[1] of u_slice3" in text
    assert "2 ports short" in text


def test_unparsed_flat_line_fails(tmp_path):
    result, out = run(tmp_path, flat=FLAT + "ha1_hdr[2] u_slice1\n")
    assert result.returncode == 1
    assert "cannot parse" in result.stderr
    assert not out.exists()


def test_port_without_flat_path_fails(tmp_path):
    flat = "\n".join(line for line in FLAT.splitlines() if "valid" not in line) + "\n"
    result, _ = run(tmp_path, flat=flat)
    assert result.returncode == 1
    assert "no flat path" in result.stderr


def test_flat_port_unknown_alone_fails(tmp_path):
    result, _ = run(tmp_path, flat=FLAT + "ha4_wb           u_slice4        3.0\n")
    assert result.returncode == 1
    assert "does not time" in result.stderr

# ============================================================================
# test_flat_offset.py : the flat clock offset read from a flat timing report
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "flat_offset.py"

REPORT = """\
Flat timing of mfw_top

mode                                   func
corner                                 slow
parasitics                             spef
slice copies                              8

Clock latency
clock    level        sinks    least     mean     most     skew
axi_clk  top            399    615.9    617.6    619.8      3.9
axi_clk  all            399    615.9    617.6    619.8      3.9
clk      top          17020    494.5    516.9    543.2     48.7
clk      u_slice0      5519    470.4    489.2    514.7     44.3
clk      all          61172    445.7    494.8    543.2     97.5

Worst setup paths
"""


def run(tmp_path, text, *args):
    report = tmp_path / "func_slow.txt"
    report.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), str(report), *args],
                          capture_output=True, text=True)


def test_offset_is_top_mean_less_flat_mean(tmp_path):
    result = run(tmp_path, REPORT)
    assert result.returncode == 0, result.stderr
    assert result.stdout.strip() == "22.1"


def test_other_clock(tmp_path):
    result = run(tmp_path, REPORT, "--clock", "axi_clk")
    assert result.returncode == 0, result.stderr
    assert result.stdout.strip() == "0.0"


def test_missing_all_row_fails(tmp_path):
    text = "\n".join(line for line in REPORT.splitlines() if not line.startswith("clk      all")) + "\n"
    result = run(tmp_path, text)
    assert result.returncode == 1
    assert "no 'clk all' row" in result.stderr


def test_unparsed_row_fails(tmp_path):
    result = run(tmp_path, REPORT.replace("u_slice0      5519", "u_slice0      many"))
    assert result.returncode == 1
    assert "unparsed line" in result.stderr


def test_report_without_parasitics_fails(tmp_path):
    result = run(tmp_path, REPORT.replace("parasitics                             spef",
                                          "parasitics                             none"))
    assert result.returncode == 1
    assert "parasitics" in result.stderr


def test_missing_file_fails(tmp_path):
    result = subprocess.run([sys.executable, str(SCRIPT), str(tmp_path / "absent.txt")],
                            capture_output=True, text=True)
    assert result.returncode == 1

# ============================================================================
# test_check_block_idle.py : block idle power check on bad reports
# ============================================================================

import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "block_power"


def copy_reports(folder):
    for name in ("idle.txt", "workload.txt"):
        shutil.copy(CASES / name, folder / name)
    return folder


def edit(path, old, new):
    text = path.read_text()
    assert old in text
    path.write_text(text.replace(old, new))


def run_check(folder, key="block_final", idle="idle.txt", workload="workload.txt"):
    command = [sys.executable, str(ROOT / "scripts" / "check_block_idle.py"),
               str(folder / idle), str(folder / workload),
               "--key", key, "--pending", str(CASES / "pending")]
    return subprocess.run(command, capture_output=True, text=True)


def test_recorded_run_passes(tmp_path):
    result = run_check(copy_reports(tmp_path))
    assert "top's own cells                6.297    25.956    24.3%" in result.stdout
    assert "pass block_final_idle_power 12.8% of full load" in result.stdout
    assert result.returncode == 0


def test_high_idle_power_fails_unless_listed(tmp_path):
    folder = copy_reports(tmp_path)
    edit(folder / "idle.txt",
         "top           70885     3.6905     2.3942     0.2124     6.2971",
         "top           70885     3.6905     2.3942     0.2124    16.2971")
    edit(folder / "idle.txt",
         "block        230645     7.8377     4.9380     0.6701    13.4458",
         "block        230645     7.8377     4.9380     0.6701    23.4458")
    result = run_check(folder)
    assert "FAIL block_final_idle_power 22.3% of full load" in result.stdout
    assert result.returncode == 1
    result = run_check(folder, key="listed")
    assert "open listed_idle_power 22.3%" in result.stdout
    assert result.returncode == 0


def test_reports_of_different_inputs_are_refused(tmp_path):
    folder = copy_reports(tmp_path)
    edit(folder / "idle.txt", "slice_spef         88c3", "slice_spef         77c3")
    result = run_check(folder, key="listed")
    assert "different inputs: slice_spef" in result.stdout
    assert result.returncode == 1


def test_missing_or_unparsed_report_fails(tmp_path):
    folder = copy_reports(tmp_path)
    result = run_check(folder, key="listed", idle="workload.txt", workload="idle.txt")
    assert "is of the run ['workload'], expected idle" in result.stdout
    assert result.returncode == 1

    edit(folder / "idle.txt", "unannotated_pins   0", "unannotated_pins   12")
    result = run_check(folder, key="listed")
    assert "12 pins" in result.stdout
    assert result.returncode == 1

    copy_reports(folder)
    edit(folder / "workload.txt", "srams            72", "memories         72")
    result = run_check(folder, key="listed")
    assert "no power of srams" in result.stdout
    assert result.returncode == 1

    copy_reports(folder)
    edit(folder / "workload.txt", "slices       159760    50.1424", "slices       159760    40.1424")
    result = run_check(folder, key="listed")
    assert "not the sum of the eight copies" in result.stdout
    assert result.returncode == 1

    copy_reports(folder)
    edit(folder / "idle.txt", "top_netlist        52e0", "top_netlist        none")
    assert run_check(folder, key="listed").returncode == 1

    copy_reports(folder)
    (folder / "workload.txt").write_text("")
    assert run_check(folder, key="listed").returncode == 1
    (folder / "workload.txt").unlink()
    result = run_check(folder, key="listed")
    assert "no file" in result.stdout
    assert result.returncode == 1


def test_activity_run_fails_without_netlist(tmp_path):
    command = ["sh", str(ROOT / "tools" / "block_activity.sh"), "--test", "idle",
               "--netlist", str(tmp_path / "top.v"), "--block", str(tmp_path / "slice.v"),
               "--work", str(tmp_path / "work")]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    assert "FAIL netlist" in result.stdout
    assert result.returncode == 1
    command[3] = "random"
    assert subprocess.run(command, capture_output=True, text=True, timeout=60).returncode == 2

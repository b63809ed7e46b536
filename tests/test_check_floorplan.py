# ============================================================================
# test_check_floorplan.py : the floorplan check rejects a bad layout
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "floorplan"
RAM_LEF = Path("/opt/orfs/flow/platforms/asap7/lef/fakeram7_256x32.lef")


def run_check(def_file, config_file):
    command = [
        sys.executable, str(ROOT / "scripts" / "check_floorplan.py"),
        "--rules", str(ROOT / "scripts" / "floorplan_rules" / "mfw_slice.toml"),
        "--def", str(def_file),
        "--config", str(config_file),
        "--lef", str(RAM_LEF),
    ]
    return subprocess.run(command, capture_output=True, text=True)


def test_wrong_pin_side_fails():
    result = run_check(CASES / "pin_on_wrong_side.def", CASES / "config.mk")
    assert result.returncode == 1
    assert "FAIL pins: pin ha_valid is on the west side, expected east" in result.stdout
    assert "FAIL macros: macro u_seg/u_ram has orientation N" in result.stdout
    assert "FAIL layer: MAX_ROUTING_LAYER is M7, expected M6" in result.stdout
    assert result.stdout.rstrip().endswith("FLOORPLAN FAIL")


def test_missing_def_section_fails():
    broken = CASES / "pin_on_wrong_side.def"
    text = broken.read_text().replace("DIEAREA", "DIEAREX")
    scratch = ROOT / "build" / "tests" / "no_diearea.def"
    scratch.parent.mkdir(parents=True, exist_ok=True)
    scratch.write_text(text)
    result = run_check(scratch, CASES / "config.mk")
    assert result.returncode != 0

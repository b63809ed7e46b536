# ============================================================================
# test_check_pins.py : refit pin comparison fails on moved or reordered pins
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASES = ROOT / "tests" / "cases" / "pins"


def run_check(tmp_path, base, refit, key="tiny", *options):
    pending = tmp_path / "pending"
    pending.write_text("listed_pins_south_order  scan pins swapped on purpose\n")
    command = [sys.executable, str(ROOT / "scripts" / "check_pins.py"), str(base), str(refit),
               "--key", key, "--pending", str(pending), *options]
    return subprocess.run(command, capture_output=True, text=True)


def test_kept_pins_pass(tmp_path):
    result = run_check(tmp_path, CASES / "base.def", CASES / "refit.def", "tiny", "--share", "0.06")
    assert "pass tiny_pins_west 0 of 2 pins moved" in result.stdout
    assert "pass tiny_pins_south_order 0 of 3 south pins out of order" in result.stdout
    assert result.stdout.rstrip().endswith("PINS PASS")
    assert result.returncode == 0


def test_moved_pin_fails(tmp_path):
    result = run_check(tmp_path, CASES / "base.def", CASES / "refit_moved.def")
    assert "FAIL tiny_pins_west 1 of 2 pins moved in_a[0]" in result.stdout
    assert "in_a[0]                     west         0.042      7.000        0.042        7.048" in result.stdout
    assert "pass tiny_pins_south_order" in result.stdout
    assert result.returncode == 1


def test_reordered_south_pin_fails(tmp_path):
    result = run_check(tmp_path, CASES / "base.def", CASES / "refit_reordered.def")
    assert "FAIL tiny_pins_south_order 2 of 3 south pins out of order" in result.stdout
    assert "pass tiny_pins_west" in result.stdout
    assert result.returncode == 1


def test_listed_reorder_is_open(tmp_path):
    result = run_check(tmp_path, CASES / "base.def", CASES / "refit_reordered.def", "listed")
    assert "open listed_pins_south_order" in result.stdout
    assert result.returncode == 0


def test_pin_in_removed_strip_fails(tmp_path):
    result = run_check(tmp_path, CASES / "base_low_pin.def", CASES / "refit.def")
    assert "FAIL tiny_pins_strip 1 west or east pins in the removed strip in_a[0]" in result.stdout
    assert result.returncode == 1


def test_outline_share_is_held(tmp_path):
    result = run_check(tmp_path, CASES / "base.def", CASES / "refit.def", "tiny", "--share", "0.10")
    assert "FAIL tiny_pins_outline" in result.stdout
    assert result.returncode == 1


def test_missing_and_broken_inputs_fail(tmp_path):
    result = run_check(tmp_path, CASES / "base.def", tmp_path / "absent.def")
    assert "FAIL no file" in result.stdout
    assert result.returncode == 1

    broken = tmp_path / "broken.def"
    broken.write_text((CASES / "refit.def").read_text().replace("PINS 8 ;", "PINS 9 ;"))
    result = run_check(tmp_path, CASES / "base.def", broken)
    assert "declares 9 pins and holds 8" in result.stdout
    assert result.returncode == 1

    unplaced = tmp_path / "unplaced.def"
    unplaced.write_text((CASES / "refit.def").read_text().replace("+ PLACED ( 42 4400 ) N", ""))
    result = run_check(tmp_path, CASES / "base.def", unplaced)
    assert "pin clk is not placed" in result.stdout
    assert result.returncode == 1


def test_colon_in_key_fails(tmp_path):
    result = run_check(tmp_path, CASES / "base.def", CASES / "refit.def", "mfw_top_refit:pins")
    assert result.returncode == 1

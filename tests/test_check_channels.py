# ============================================================================
# test_check_channels.py : channel widths and the refit rule
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]


def write_lef(path, height):
    path.write_text(f"VERSION 5.8 ;\nMACRO mfw_slice\n  CLASS BLOCK ;\n  SIZE 200.0 BY {height} ;\n"
                    "END mfw_slice\nEND LIBRARY\n")


def write_top(path, die_height, bottoms):
    lines = ["VERSION 5.8 ;", "DESIGN mfw_top ;", "UNITS DISTANCE MICRONS 1000 ;",
             f"DIEAREA ( 0 0 ) ( 260000 {round(die_height * 1000)} ) ;", f"COMPONENTS {len(bottoms)} ;"]
    for index, bottom in enumerate(bottoms):
        lines.append(f"    - u_slice{index} mfw_slice + FIXED ( 60000 {round(bottom * 1000)} ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def column(height, channel, count=8, start=6.48):
    return [start + (count - 1 - index) * (height + channel) for index in range(count)]


def run_check(tmp_path, layout, lef, *options):
    pending = tmp_path / "pending"
    pending.write_text("listed_channels  a channel too wide\n")
    command = [sys.executable, str(ROOT / "scripts" / "check_channels.py"), str(layout),
               "--lef", str(lef), "--pending", str(pending), *options]
    return subprocess.run(command, capture_output=True, text=True)


def test_channel_widths_against_limit(tmp_path):
    lef = tmp_path / "slice.lef"
    write_lef(lef, 46.17)
    layout = tmp_path / "top.def"
    write_top(layout, 388.0, column(46.17, 1.35))
    result = run_check(tmp_path, layout, lef, "--key", "top")
    assert "u_slice1/u_slice0            1.350" in result.stdout
    assert "pass top_channels 1.350 to 1.350 um" in result.stdout
    assert result.returncode == 0

    bottoms = column(46.17, 1.35)
    bottoms[0] += 11.0
    write_top(layout, 400.0, bottoms)
    result = run_check(tmp_path, layout, lef, "--key", "top")
    assert "FAIL top_channels 1.350 to 12.350 um" in result.stdout
    assert result.returncode == 1
    result = run_check(tmp_path, layout, lef, "--key", "listed")
    assert "open listed_channels" in result.stdout
    assert result.returncode == 0


def test_overlap_and_wrong_count_fail(tmp_path):
    lef = tmp_path / "slice.lef"
    write_lef(lef, 46.17)
    layout = tmp_path / "top.def"
    write_top(layout, 388.0, column(46.17, -0.27))
    result = run_check(tmp_path, layout, lef, "--key", "top")
    assert "FAIL slices overlap: u_slice0/u_slice1, u_slice1/u_slice2" in result.stdout
    assert result.returncode == 1
    write_top(layout, 388.0, column(46.17, 1.35, count=7))
    result = run_check(tmp_path, layout, lef, "--key", "top")
    assert "places 7 instances of mfw_slice, expected 8" in result.stdout
    assert result.returncode == 1


def test_refit_rule(tmp_path):
    base_lef = tmp_path / "base.lef"
    write_lef(base_lef, 46.17)
    base = tmp_path / "base.def"
    write_top(base, 387.99, column(46.17, 1.35))
    refit_lef = tmp_path / "refit.lef"
    write_lef(refit_lef, 44.28)
    refit = tmp_path / "refit.def"
    options = ["--base-def", str(base), "--base-lef", str(base_lef), "--key", "refit"]

    write_top(refit, 364.5, column(44.28, 1.08, start=0.0))
    result = run_check(tmp_path, refit, refit_lef, *options)
    assert "pass refit_channel_ratio 0 channels above 0.94" in result.stdout
    assert "pass refit_slice_height 0.9591 of the base slice height" in result.stdout
    assert "pass refit_strip die 364.500 um against 387.990 um, a strip of 6.05%" in result.stdout
    assert result.returncode == 0

    # Channels kept at full width, slices cut too far, strip too narrow
    write_lef(refit_lef, 43.0)
    write_top(refit, 370.0, column(43.0, 1.35, start=0.0))
    result = run_check(tmp_path, refit, refit_lef, *options)
    assert "FAIL refit_channel_ratio 7 channels above 0.94" in result.stdout
    assert "FAIL refit_slice_height 0.9313" in result.stdout
    assert "FAIL refit_strip" in result.stdout
    assert result.returncode == 1

# ============================================================================
# test_power_sources.py : bump feed points from a small DEF
# ============================================================================

import subprocess
import sys
from pathlib import Path

SCRIPT = Path(__file__).resolve().parent.parent / "scripts" / "power_sources.py"

DEF_TEXT = """VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED M9 1600 + SHAPE STRIPE ( 20000 0 ) ( 20000 100000 )
    NEW M9 1600 + SHAPE STRIPE ( 30000 0 ) ( 30000 100000 )
    NEW M9 1600 + SHAPE STRIPE ( 70000 0 ) ( 70000 100000 )
    NEW M9 1600 + SHAPE STRIPE ( 80000 0 ) ( 80000 100000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M9 1600 + SHAPE STRIPE ( 45000 0 ) ( 45000 100000 )
    NEW M9 1600 + SHAPE STRIPE ( 55000 0 ) ( 55000 100000 )
    NEW M9 1600 + SHAPE STRIPE ( 95000 0 ) ( 95000 100000 ) ;
END SPECIALNETS
END DESIGN
"""


def run(tmp_path, text, *options):
    path = tmp_path / "tiny.def"
    path.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), str(path), *options],
                          capture_output=True, text=True)


def test_points_lie_on_their_own_straps_under_each_pad(tmp_path):
    result = run(tmp_path, DEF_TEXT, "--pitch", "50")
    assert result.returncode == 0, result.stderr
    vdd, vss = result.stdout.split("sources.VSS")
    assert '["M9", 20.000, 17.800]' in vdd
    assert '["M9", 30.000, 32.200]' in vdd
    assert '["M9", 80.000, 75.000]' not in vdd
    assert vdd.count('"M9"') == 4 * 2 * 10
    assert "45.000" not in vdd and "55.000" not in vdd
    assert '["M9", 45.000, 42.800]' in vss
    assert '["M9", 55.000, 57.200]' in vss
    assert vss.count('"M9"') == 2 * 10
    assert "20.000," not in vss and "95.000" not in vss


def test_pad_over_no_strap_fails(tmp_path):
    result = run(tmp_path, DEF_TEXT, "--pitch", "50", "--pad", "4")
    assert result.returncode != 0
    assert "no VDD strap under the pad at x 25.000" in result.stderr


def test_net_without_straps_fails(tmp_path):
    text = DEF_TEXT
    for x in ("45000", "55000", "95000"):
        text = text.replace(f"M9 1600 + SHAPE STRIPE ( {x}", f"M8 1600 + SHAPE STRIPE ( {x}")
    result = run(tmp_path, text)
    assert result.returncode != 0
    assert "VSS has no vertical stripe on M9" in result.stderr


def test_missing_units_fails(tmp_path):
    result = run(tmp_path, DEF_TEXT.replace("UNITS DISTANCE MICRONS 1000 ;\n", ""))
    assert result.returncode != 0


def test_update_replaces_both_lists(tmp_path):
    config = tmp_path / "level.toml"
    config.write_text('[power]\nworkload = "test=workload"\nsources.VDD = [\n  ["M9", 1.0, 1.0],\n]\n'
                      'sources.VSS = [\n  ["M9", 2.0, 2.0],\n]\n\n[vars]\nrun = "x"\n')
    result = run(tmp_path, DEF_TEXT, "--pitch", "50", "--update", str(config))
    assert result.returncode == 0, result.stderr
    text = config.read_text()
    assert '["M9", 1.0, 1.0]' not in text and '["M9", 2.0, 2.0]' not in text
    assert '["M9", 20.000, 17.800]' in text and '["M9", 45.000, 42.800]' in text
    assert text.endswith('[vars]\nrun = "x"\n')


def test_update_without_sources_fails(tmp_path):
    config = tmp_path / "level.toml"
    config.write_text('[power]\nworkload = "test=workload"\n')
    result = run(tmp_path, DEF_TEXT, "--pitch", "50", "--update", str(config))
    assert result.returncode != 0
    assert "expected 2 sources lists, found 0" in result.stderr


def test_lattice_alternates_the_rails(tmp_path):
    result = run(tmp_path, DEF_TEXT, "--columns", "2", "--rows", "2", "--pad", "42")
    assert result.returncode == 0, result.stderr
    vdd, vss = result.stdout.split("sources.VSS")
    assert '["M9", 20.000, 4.808]' in vdd and '["M9", 80.000, 95.192]' in vdd
    assert '["M9", 55.000, 4.808]' in vss and '["M9", 45.000, 95.192]' in vss
    assert '["M9", 95.000, 4.808]' in vss
    assert "45.000" not in vdd and "20.000," not in vss

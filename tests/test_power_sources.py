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
  + ROUTED M9 1600 + SHAPE STRIPE ( 10000 0 ) ( 10000 100000 )
    NEW M9 1600 + SHAPE STRIPE ( 60000 0 ) ( 60000 100000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED M9 1600 + SHAPE STRIPE ( 35000 0 ) ( 35000 100000 )
    NEW M9 1600 + SHAPE STRIPE ( 85000 0 ) ( 85000 100000 ) ;
END SPECIALNETS
END DESIGN
"""


def run(tmp_path, text, *options):
    path = tmp_path / "tiny.def"
    path.write_text(text)
    return subprocess.run([sys.executable, str(SCRIPT), str(path), *options],
                          capture_output=True, text=True)


def test_points_lie_on_their_own_straps(tmp_path):
    result = run(tmp_path, DEF_TEXT, "--pitch", "50")
    assert result.returncode == 0, result.stderr
    vdd, vss = result.stdout.split("sources.VSS")
    assert '["M9", 10.000, 25.000]' in vdd
    assert '["M9", 60.000, 75.000]' in vdd
    assert "35.000" not in vdd and "85.000" not in vdd
    assert '["M9", 35.000, 25.000]' in vss
    assert "10.000," not in vss


def test_net_without_straps_fails(tmp_path):
    text = DEF_TEXT.replace("ROUTED M9 1600 + SHAPE STRIPE ( 35000", "ROUTED M8 1600 + SHAPE STRIPE ( 35000")
    text = text.replace("NEW M9 1600 + SHAPE STRIPE ( 85000", "NEW M8 1600 + SHAPE STRIPE ( 85000")
    result = run(tmp_path, text)
    assert result.returncode != 0
    assert "VSS has no vertical stripe on M9" in result.stderr


def test_missing_units_fails(tmp_path):
    result = run(tmp_path, DEF_TEXT.replace("UNITS DISTANCE MICRONS 1000 ;\n", ""))
    assert result.returncode != 0

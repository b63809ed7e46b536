# ============================================================================
# test_check_utilization.py : the utilization check holds its bounds
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

LEF = """\
VERSION 5.8 ;
SITE coresite
  CLASS CORE ;
  SIZE 0.054 BY 0.270 ;
END coresite
MACRO BUFx24_ASAP7_75t_R
  CLASS CORE ;
  SIZE 1.08 BY 0.27 ;
END BUFx24_ASAP7_75t_R
MACRO TAPCELL_ASAP7_75t_R
  CLASS CORE WELLTAP ;
  SIZE 0.108 BY 0.27 ;
END TAPCELL_ASAP7_75t_R
MACRO ram
  CLASS BLOCK ;
  SIZE 5.4 BY 2.7 ;
END ram
END LIBRARY
"""


def write_def(path, rows, components):
    lines = ["VERSION 5.8 ;", "DESIGN part ;", "UNITS DISTANCE MICRONS 1000 ;",
             "DIEAREA ( 0 0 ) ( 10800 2700 ) ;"]
    for index, (x, y, sites) in enumerate(rows):
        lines.append(f"ROW ROW_{index} coresite {x} {y} N DO {sites} BY 1 STEP 54 0 ;")
    lines.append(f"COMPONENTS {len(components)} ;")
    for name, master, x, y in components:
        lines.append(f"    - {name} {master} + PLACED ( {x} {y} ) N ;")
    lines += ["END COMPONENTS", "END DESIGN"]
    path.write_text("\n".join(lines) + "\n")


def buffers(count):
    return [(f"u_buf{index}", "BUFx24_ASAP7_75t_R", 0, 270 * index) for index in range(count)]


def run_check(tmp_path, layout, *options):
    lef = tmp_path / "cells.lef"
    lef.write_text(LEF)
    pending = tmp_path / "pending"
    pending.write_text("listed_utilization  below the starting target\n")
    command = [sys.executable, str(ROOT / "scripts" / "check_utilization.py"), str(layout),
               "--lef", str(lef), "--pending", str(pending), *options]
    return subprocess.run(command, capture_output=True, text=True)


def test_partition_counts_cells_and_macros_over_core(tmp_path):
    layout = tmp_path / "part.def"
    rows = [(0, 270 * index, 100) for index in range(10)]
    write_def(layout, rows, buffers(10) + [("u_ram", "ram", 5400, 0), ("u_tap", "TAPCELL_ASAP7_75t_R", 0, 0)])
    result = run_check(tmp_path, layout, "--basis", "core", "--min-percent", "59",
                       "--max-percent", "61", "--key", "part")
    assert "pass part_utilization 60.0%" in result.stdout
    assert result.returncode == 0
    write_def(layout, rows, buffers(8) + [("u_ram", "ram", 5400, 0)])
    result = run_check(tmp_path, layout, "--basis", "core", "--min-percent", "59",
                       "--max-percent", "61", "--key", "part")
    assert "FAIL part_utilization 58.0%" in result.stdout
    assert result.returncode == 1


def test_top_counts_own_cells_over_free_rows(tmp_path):
    layout = tmp_path / "top.def"
    rows = [(0, 270 * index, 200) for index in range(4)]
    write_def(layout, rows, buffers(16) + [("u_ram", "ram", 5400, 0)])
    result = run_check(tmp_path, layout, "--basis", "own", "--max-percent", "64", "--key", "top")
    assert "own row area                 5.8 um2" in result.stdout
    assert "FAIL top_utilization 80.0%" in result.stdout
    assert result.returncode == 1
    result = run_check(tmp_path, layout, "--basis", "own", "--max-percent", "64", "--key", "listed")
    assert "open listed_utilization 80.0%" in result.stdout
    assert result.returncode == 0


def test_unknown_master_and_missing_file_fail(tmp_path):
    layout = tmp_path / "part.def"
    write_def(layout, [(0, 0, 100)], [("u_x", "NAND2x1_ASAP7_75t_R", 0, 0)])
    result = run_check(tmp_path, layout, "--basis", "core", "--max-percent", "64", "--key", "listed")
    assert "masters in no LEF: NAND2x1_ASAP7_75t_R" in result.stdout
    assert result.returncode == 1
    result = run_check(tmp_path, tmp_path / "absent.def", "--basis", "core", "--max-percent", "64",
                       "--key", "listed")
    assert result.returncode == 1

# ============================================================================
# test_check_slvt.py : the SLVT share check fails above its bar
# ============================================================================

import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]

NETLIST = """\
module leaf(a, y);
  input a;
  output y;
  INVx1_ASAP7_75t_SL u_inv (.A(a), .Y(y));
endmodule

module top(a, y);
  input a;
  output y;
  wire [1:0] mid;
  leaf u_first (.a(a), .y(mid[0]));
  leaf u_second (.a(mid[0]), .y(mid[1]));
  BUFx2_ASAP7_75t_R \\u_out.buf  (.A(mid[1]), .Y(y));
  BUFx2_ASAP7_75t_L u_spare (.A(a), .Y());
  TAPCELL_ASAP7_75t_SL u_tap ();
  fakeram7_256x32 u_ram (.clk(a));
endmodule
"""

DEF = """\
VERSION 5.8 ;
DESIGN top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - u_a INVx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_b INVx1_ASAP7_75t_R + PLACED ( 1000 0 ) N ;
    - u_c INVx1_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
    - u_d INVx1_ASAP7_75t_SL + PLACED ( 3000 0 ) N ;
    - FILLER_1 FILLERxp5_ASAP7_75t_SL + PLACED ( 4000 0 ) N ;
END COMPONENTS
END DESIGN
"""


def run_check(tmp_path, design, *options):
    pending = tmp_path / "pending"
    pending.write_text("listed_slvt  SLVT share above its bar\n")
    command = [sys.executable, str(ROOT / "scripts" / "check_slvt.py"), str(design),
               "--pending", str(pending), *options]
    return subprocess.run(command, capture_output=True, text=True)


def test_netlist_share_counts_expanded_modules(tmp_path):
    netlist = tmp_path / "top.v"
    netlist.write_text(NETLIST)
    result = run_check(tmp_path, netlist, "--key", "top")
    assert "SLVT cells                     2" in result.stdout
    assert "FAIL top_slvt 50.0% of 4 cells, limit 28%" in result.stdout
    assert result.returncode == 1


def test_def_share_below_bar_passes(tmp_path):
    layout = tmp_path / "top.def"
    layout.write_text(DEF)
    result = run_check(tmp_path, layout, "--key", "top", "--max-percent", "25")
    assert "pass top_slvt 25.0% of 4 cells" in result.stdout
    assert result.returncode == 0
    result = run_check(tmp_path, layout, "--key", "top", "--max-percent", "20")
    assert result.returncode == 1


def test_listed_miss_is_open(tmp_path):
    netlist = tmp_path / "top.v"
    netlist.write_text(NETLIST)
    result = run_check(tmp_path, netlist, "--key", "listed")
    assert "open listed_slvt 50.0%" in result.stdout
    assert result.returncode == 0


def test_missing_and_broken_inputs_fail(tmp_path):
    result = run_check(tmp_path, tmp_path / "absent.v", "--key", "listed")
    assert result.returncode == 1
    broken = tmp_path / "broken.def"
    broken.write_text(DEF.replace("COMPONENTS 5", "COMPONENTS 6"))
    result = run_check(tmp_path, broken, "--key", "listed")
    assert "declares 6 components and holds 5" in result.stdout
    assert result.returncode == 1


def test_colon_in_key_fails(tmp_path):
    netlist = tmp_path / "top.v"
    netlist.write_text(NETLIST)
    result = run_check(tmp_path, netlist, "--key", "mfw_top:slvt")
    assert result.returncode == 1

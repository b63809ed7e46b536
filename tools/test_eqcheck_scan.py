# ============================================================================
# test_eqcheck_scan.py : scan flip-flops reduced before eqcheck proves a level
# ============================================================================

import importlib.util
import re
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
CASE = ROOT / "tests" / "cases" / "scan_reduction" / "scan_flops.v"


def load():
    spec = importlib.util.spec_from_file_location("eqcheck_job", ROOT / "tools" / "eqcheck.py")
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def instance(text, name):
    match = re.search(r"^\s*(\w+)\s+" + re.escape(name) + r"\s*\((.*?)\)\s*;", text, re.S | re.M)
    assert match, name
    return match.group(1), match.group(2)


def test_only_flops_on_the_held_enable_are_reduced():
    text, reduced, kept = load().reduce_scan_flops(CASE.read_text())
    assert reduced == 2
    assert kept == ["kept_inverted", "kept_constant", "kept_other_port"]

    master, pins = instance(text, "\\reduced_through_buffers$_DFF_P_")
    assert master == "DFFHQNx1_ASAP7_75t_R"
    assert ".SE(" not in pins and ".SI(" not in pins
    assert ".D(d[0])" in pins and ".QN(chain0)" in pins

    master, pins = instance(text, "\\reduced_escaped_enable[1]$_DFF_P_")
    assert master == "DFFHQNx1_ASAP7_75t_SL"
    assert ".SE(" not in pins

    for name in kept:
        master, pins = instance(text, name)
        assert master.startswith("SDFH") and ".SE(" in pins and ".SI(" in pins

    # Cells other than scan flip-flops are left as written.
    assert instance(text, "plain")[0] == "DFFHQNx1_ASAP7_75t_R"
    assert instance(text, "inv1")[0] == "INVx1_ASAP7_75t_R"
    assert "assign q[1] = chain0;" in text


def test_a_loop_of_buffers_is_not_the_enable():
    case = CASE.read_text().replace("BUFx2_ASAP7_75t_R input1 (.A(scan_en),",
                                    "BUFx2_ASAP7_75t_R input1 (.A(en_hold),")
    _, reduced, kept = load().reduce_scan_flops(case)
    assert reduced == 0
    assert len(kept) == 5

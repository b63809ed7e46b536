# ============================================================================
# test_gds_dates.py : fixed GDSII dates, and a broken stream refused
# ============================================================================

import struct
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
SCRIPT = ROOT / "scripts" / "gds_dates.py"


def record(kind, datatype, payload=b""):
    return struct.pack(">HBB", 4 + len(payload), kind, datatype) + payload


def date(*fields):
    return struct.pack(">12h", *(fields * 2))


def stream(stamp, width=100):
    """A library with one structure holding one box, dated stamp."""
    box = (record(0x08, 0x00)                                   # BOUNDARY
           + record(0x0D, 0x02, struct.pack(">h", 1))           # LAYER
           + record(0x0E, 0x02, struct.pack(">h", 0))           # DATATYPE
           + record(0x10, 0x03, struct.pack(">10i", 0, 0, width, 0, width, 50, 0, 50, 0, 0))
           + record(0x11, 0x00))                                # ENDEL
    return (record(0x00, 0x02, struct.pack(">h", 600))          # HEADER
            + record(0x01, 0x02, date(*stamp))                  # BGNLIB
            + record(0x02, 0x06, b"LIB\0")                      # LIBNAME
            + record(0x03, 0x05, bytes(16))                     # UNITS
            + record(0x05, 0x02, date(*stamp))                  # BGNSTR
            + record(0x06, 0x06, b"TOP\0")                      # STRNAME
            + box
            + record(0x07, 0x00)                                # ENDSTR
            + record(0x04, 0x00))                               # ENDLIB


def run(tmp_path, data, name):
    source = tmp_path / f"{name}.in.gds"
    target = tmp_path / f"{name}.gds"
    source.write_bytes(data)
    result = subprocess.run([sys.executable, str(SCRIPT), str(source), str(target)],
                            capture_output=True, text=True)
    return result, target


def test_two_dates_give_one_file(tmp_path):
    first = stream((2026, 12, 22, 9, 1, 2))
    second = stream((2026, 12, 23, 10, 15, 59))
    assert first != second
    result_a, out_a = run(tmp_path, first, "a")
    result_b, out_b = run(tmp_path, second, "b")
    assert result_a.returncode == 0 and result_b.returncode == 0
    assert "2 date records" in result_a.stdout
    assert out_a.read_bytes() == out_b.read_bytes()
    assert out_a.read_bytes() == stream((2000, 1, 1, 0, 0, 0))


def test_changed_layout_still_differs(tmp_path):
    _, out_a = run(tmp_path, stream((2026, 12, 22, 9, 1, 2)), "a")
    _, out_b = run(tmp_path, stream((2026, 12, 22, 9, 1, 2), width=101), "b")
    assert out_a.read_bytes() != out_b.read_bytes()


def test_cut_stream_is_refused(tmp_path):
    data = stream((2026, 12, 22, 9, 1, 2))
    result, target = run(tmp_path, data[:-6], "cut")
    assert result.returncode == 1
    assert not target.exists()


def test_stream_without_endlib_is_refused(tmp_path):
    data = stream((2026, 12, 22, 9, 1, 2))
    result, target = run(tmp_path, data[:-4], "open")
    assert result.returncode == 1
    assert "ENDLIB" in result.stderr
    assert not target.exists()


def test_short_date_record_is_refused(tmp_path):
    data = stream((2026, 12, 22, 9, 1, 2))
    bad = data.replace(record(0x05, 0x02, date(2026, 12, 22, 9, 1, 2)), record(0x05, 0x02, bytes(20)))
    result, _ = run(tmp_path, bad, "short")
    assert result.returncode == 1
    assert "date record" in result.stderr

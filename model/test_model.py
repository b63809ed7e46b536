# =============================================================================
# test_model.py : unit tests of the firewall reference model
# =============================================================================

import itertools
import pathlib
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import gen_cases
import mfw_model as m

# -----------------------------------------------------------------------------
# SEC-DED
# -----------------------------------------------------------------------------

CODES = {
    "segment": (m.SEGMENT_CODE, [0, 1, 0x3FFFFFF, 0x2AAAAAA, 0x1555555, 0x2C0C123]),
    "range":   (m.RANGE_CODE, [0, 1, (1 << 57) - 1, 0x0AAAAAAAAAAAAAA, 0x1555555555555555 & ((1 << 57) - 1),
                               0x1D4C0001000FFFF]),
}


def test_code_shapes():
    assert m.SEGMENT_CODE.width == 32
    assert m.RANGE_CODE.width == 64
    assert m.SEGMENT_CODE.positions[:6] == [3, 5, 6, 7, 9, 10]
    assert m.SEGMENT_CODE.positions[-1] == 31
    assert m.RANGE_CODE.positions[-1] == 63


def test_hand_worked_codewords():
    # d0 sits at position 3: c0, c1 and the overall bit are set
    assert m.SEGMENT_CODE.encode(1) == 0x8C000001

    # d25 sits at position 31: c0..c4 set, overall parity even
    assert m.SEGMENT_CODE.encode(1 << 25) == 0x7E000000

    # d56 sits at position 63: c0..c5 and the overall bit set
    assert m.RANGE_CODE.encode(1 << 56) == 0xFF00000000000000
    assert m.SEGMENT_CODE.encode(0) == 0
    assert m.RANGE_CODE.encode(0) == 0


@pytest.mark.parametrize("name", sorted(CODES))
def test_clean_codewords(name):
    code, words = CODES[name]
    for data in words:
        assert code.decode(code.encode(data)) == (data, m.CLEAN)


@pytest.mark.parametrize("name", sorted(CODES))
def test_every_single_error_corrected(name):
    code, words = CODES[name]
    for data in words:
        codeword = code.encode(data)
        for bit in range(code.width):
            assert code.decode(codeword ^ 1 << bit) == (data, m.CORRECTED), (hex(data), bit)


@pytest.mark.parametrize("name", sorted(CODES))
def test_every_double_error_flagged(name):
    code, words = CODES[name]
    for data in words:
        codeword = code.encode(data)
        for first, second in itertools.combinations(range(code.width), 2):
            status = code.decode(codeword ^ 1 << first ^ 1 << second)[1]
            assert status == m.UNCORRECTABLE, (hex(data), first, second)


def test_syndrome_names_data_bit():
    # Flipping d4 (position 9) gives syndrome 9 and is corrected in the data
    codeword = m.SEGMENT_CODE.encode(0) ^ 1 << 4
    assert m.SEGMENT_CODE.decode(codeword) == (0, m.CORRECTED)
    assert m.SEGMENT_CODE.syndrome_bits(codeword & 0x3FFFFFF) == 9


# -----------------------------------------------------------------------------
# Bucket mapping
# -----------------------------------------------------------------------------


@pytest.mark.parametrize("width", range(2, 9))
def test_bucket_lanes_in_distinct_banks(width):
    for bucket in range(m.NUM_ENTRIES):
        entries = m.bucket_entries(bucket, width)
        assert len(entries) == width
        assert len({m.bank_of(entry) for entry in entries}) == width
        assert all(0 <= m.row_of(entry) < 128 for entry in entries)


@pytest.mark.parametrize("width", range(2, 9))
def test_buckets_cover_every_entry(width):
    seen = set()
    for bucket in range(m.NUM_ENTRIES // width + 1):
        seen.update(m.bucket_entries(bucket, width))
    assert seen == set(range(m.NUM_ENTRIES))


def test_hand_worked_mapping():
    assert m.bucket_entries(2, 8) == list(range(16, 24))
    assert m.bucket_entries(5, 3) == [15, 16, 17]
    assert [m.bank_of(e) for e in m.bucket_entries(5, 3)] == [7, 0, 1]
    assert [m.row_of(e) for e in m.bucket_entries(5, 3)] == [1, 2, 2]

    # Bucket 128 of W = 8 wraps to entry 0, bucket 300 to entry 352
    assert m.bucket_entries(128, 8)[0] == 0
    assert m.bucket_entries(300, 8)[0] == 352
    assert m.segment_buckets(m.SegmentEntry(1, 3, 511)) == [511, 512, 513]


# -----------------------------------------------------------------------------
# Address map
# -----------------------------------------------------------------------------


@pytest.mark.parametrize("address, gran, fold, expected", [
    (0x1C0, 0, 0, 7),
    (0x140, 0, 0, 5),
    (0x3000, 3, 0, 3),
    (0x3000, 0, 0, 0),
    (1 << 9, 0, 1, 1),
    (1 << 43 | 2 << 6, 0, 1, 0),
    (7 << 41 | 5 << 8, 1, 1, 2),
    (7 << 41 | 5 << 8, 1, 0, 5),
    (1 << 43 | 3 << 10, 2, 1, 2),
    (3 << 42 | 6 << 12, 3, 1, 5),
    (0xFFF << 44 | 1 << 6, 0, 1, 1),
])
def test_hand_worked_addresses(address, gran, fold, expected):
    assert m.slice_of(address, gran, fold) == expected


def test_ctrl_fields():
    assert m.ctrl_value(1, 3, 1) == 0xF
    assert m.ctrl_fields(0xB) == (1, 1, 1)
    assert m.id_value(8) == 0x4D460108


# -----------------------------------------------------------------------------
# Verdicts
# -----------------------------------------------------------------------------

OWNER_ID = 5


def build_tables():
    tables = m.Tables()

    # Segment 1: one bucket (2), entries 16..23
    tables.write_segment(1, m.SegmentEntry(valid=1, count=1, first_bucket=2).pack())
    tables.write_range(16, m.RangeEntry(1, 1, 1, OWNER_ID, 0x0FF, 0x000).pack())
    tables.write_range(17, m.RangeEntry(1, 1, 0, OWNER_ID, 0x1FF, 0x100).pack())
    tables.write_range(18, m.RangeEntry(1, 1, 1, OWNER_ID, 0x2FF, 0x280).pack())
    tables.write_range(19, m.RangeEntry(1, 1, 1, OWNER_ID, 0x2BF, 0x2A0).pack())
    tables.write_range(20, m.RangeEntry(0, 1, 1, OWNER_ID, 0x3FF, 0x300).pack())

    # Segment 2: three buckets (4, 5, 6), one hit per bucket, and one across two
    tables.write_segment(2, m.SegmentEntry(valid=1, count=3, first_bucket=4).pack())
    tables.write_range(32, m.RangeEntry(1, 1, 1, OWNER_ID, 0x00F, 0x000).pack())
    tables.write_range(47, m.RangeEntry(1, 1, 1, OWNER_ID, 0x01F, 0x010).pack())
    tables.write_range(51, m.RangeEntry(1, 1, 1, OWNER_ID, 0x02F, 0x018).pack())

    # Segments 3, 4, 5: invalid, count 0, double error
    tables.write_segment(3, m.SegmentEntry(valid=0, count=1, first_bucket=2).pack())
    tables.write_segment(4, m.SegmentEntry(valid=1, count=0, first_bucket=2).pack())
    tables.write_segment(5, m.SegmentEntry(valid=1, count=1, first_bucket=2).pack(), mask=0x3)

    # Segment 6: bucket 7 with a double error in a lane that never hits
    tables.write_segment(6, m.SegmentEntry(valid=1, count=1, first_bucket=7).pack())
    tables.write_range(56, m.RangeEntry(1, 1, 1, OWNER_ID, 0xFFFFFF, 0).pack())
    tables.write_range(63, 0, mask=1 << 10 | 1 << 60)
    return tables


def header(segment, page, partition=OWNER_ID, opcode=0):
    return m.Header(line=segment << 30 | page << 6 | 0x15, partition=partition, opcode=opcode,
                    tag=0x123, source=0x2A5, attributes=0x1ABCDEF)


WRITE = 0x10
READ = 0x03


@pytest.mark.parametrize("hdr, writeback, reason", [
    (header(1, 0x080), 0, m.PERMIT),
    (header(1, 0x080, opcode=WRITE), 0, m.PERMIT),
    (header(1, 0x080), 1, m.PERMIT),
    (header(1, 0x150, opcode=READ), 0, m.PERMIT),
    (header(1, 0x150, opcode=WRITE), 0, m.ACCESS),
    (header(1, 0x150, opcode=READ), 1, m.ACCESS),
    (header(1, 0x080, partition=6), 0, m.OWNER),
    (header(1, 0x150, partition=6, opcode=WRITE), 0, m.OWNER),
    (header(1, 0x2B0), 0, m.MULTI_HIT),
    (header(1, 0x2B0, partition=6), 0, m.MULTI_HIT),
    (header(1, 0x350), 0, m.NO_HIT),
    (header(1, 0x400), 0, m.NO_HIT),
    (header(2, 0x005), 0, m.PERMIT),
    (header(2, 0x012), 0, m.PERMIT),
    (header(2, 0x01C), 0, m.MULTI_HIT),
    (header(2, 0x02C), 0, m.PERMIT),
    (header(2, 0x030), 0, m.NO_HIT),
    (header(3, 0x080), 0, m.SEGMENT),
    (header(4, 0x080), 0, m.SEGMENT),
    (header(9, 0x080), 0, m.SEGMENT),
    (header(5, 0x080), 0, m.SEG_UE),
    (header(6, 0x080), 0, m.RANGE_UE),
    (header(6, 0x080, partition=6), 0, m.RANGE_UE),
])
def test_hand_worked_verdicts(hdr, writeback, reason):
    result = m.check_header(build_tables(), hdr, writeback)
    assert m.REASON_NAMES[result.reason] == m.REASON_NAMES[reason]


def test_passes_and_error_counts():
    tables = build_tables()
    assert m.check_header(tables, header(2, 0x005), 0).passes == 3
    assert m.check_header(tables, header(3, 0x005), 0).passes == 1

    # Corrected error in the segment entry counts in the first pass only
    tables.write_segment(7, m.SegmentEntry(valid=1, count=2, first_bucket=2).pack(), mask=1 << 31)
    result = m.check_header(tables, header(7, 0x080), 0)
    assert (result.reason, result.passes, result.corrected_passes, result.uncorrectable_passes) == (m.PERMIT, 2, 1, 0)

    # Single errors in two lanes of the second bucket count once
    tables.write_range(24, m.RangeEntry(1, 1, 1, OWNER_ID, 0x0FF, 0).pack(), mask=1 << 3)
    tables.write_range(25, 0, mask=1 << 62)
    result = m.check_header(tables, header(7, 0x500), 0)
    assert (result.reason, result.corrected_passes, result.uncorrectable_passes) == (m.NO_HIT, 2, 0)
    result = m.check_header(tables, header(7, 0x080), 0)
    assert (result.reason, result.corrected_passes) == (m.MULTI_HIT, 2)

    # A segment double error makes one pass and counts no bank read
    result = m.check_header(tables, header(5, 0x080), 0)
    assert (result.passes, result.corrected_passes, result.uncorrectable_passes) == (1, 0, 1)


def test_corrected_range_entry_still_hits():
    tables = build_tables()
    tables.write_range(16, m.RangeEntry(1, 1, 1, OWNER_ID, 0x0FF, 0x000).pack(), mask=1 << 48)
    assert m.check_header(tables, header(1, 0x080), 0).reason == m.PERMIT
    assert m.check_header(tables, header(1, 0x080, partition=OWNER_ID ^ 1), 0).reason == m.OWNER


def test_priorities():
    tables = build_tables()

    # RANGE_UE ahead of MULTI_HIT
    tables.write_range(21, 0, mask=3 << 40)
    assert m.check_header(tables, header(1, 0x2B0), 0).reason == m.RANGE_UE

    # SEGMENT ahead of RANGE_UE, SEG_UE ahead of SEGMENT
    tables.write_segment(8, m.SegmentEntry(valid=0, count=1, first_bucket=2).pack())
    assert m.check_header(tables, header(8, 0x2B0), 0).reason == m.SEGMENT
    tables.write_segment(8, m.SegmentEntry(valid=0, count=0, first_bucket=2).pack(), mask=1 << 3 | 1 << 7)
    assert m.check_header(tables, header(8, 0x2B0), 0).reason == m.SEG_UE

    # MULTI_HIT ahead of OWNER
    assert m.check_header(tables, header(2, 0x01C, partition=9), 0).reason == m.MULTI_HIT


def test_disabled_permits_and_counts():
    tables = build_tables()
    for hdr in (header(5, 0), header(6, 0), header(9, 0), header(1, 0x400)):
        assert m.check_header(tables, hdr, 0, enable=0).reason == m.PERMIT
    assert m.check_header(tables, header(5, 0), 0, enable=0).uncorrectable_passes == 1


def test_reset_tables_deny_every_header():
    tables = m.Tables()
    assert m.check_header(tables, header(0, 0), 0).reason == m.SEGMENT
    assert m.check_header(tables, header(0xFF, 0xFFFFFF), 1).reason == m.SEGMENT


# -----------------------------------------------------------------------------
# Completion formats
# -----------------------------------------------------------------------------


def test_header_round_trip():
    hdr = m.Header(line=0x2A_5555_5555, partition=0x2D, opcode=0x13, tag=0xABC, source=0x3C3, attributes=0x1234567)
    assert m.Header.unpack(hdr.pack()) == hdr
    assert hdr.pack() >> 95 == 1
    assert hdr.segment == 0xA9
    assert hdr.page == 0x555555


def test_response_and_log_format():
    hdr = m.Header(line=0x3_0000_0001, partition=0x2D, opcode=0x10, tag=0xABC, source=0x3C3, attributes=0x1FFFFFF)
    response = m.response_header(hdr, 1, m.OWNER)
    assert response == 0x3_0000_0001 << 26 | 0xABC << 14 | 0x3C3 << 4 | 1 << 3 | 3
    assert m.poison_record(2, hdr, 1, m.OWNER) == 2 << 70 | 0x2D << 64 | response
    assert m.log_words(response, 0x2D, 6, 2) == (response & 0xFFFFFFFF, response >> 32, 0x2D | 6 << 8 | 2 << 12)


def test_firewall_counters_and_log():
    firewall = m.Firewall()
    firewall.write_segment(5, m.SegmentEntry(valid=1, count=1, first_bucket=2).pack(), mask=1 << 2 | 1 << 9)
    hdr = header(5, 0)
    outcome = firewall.send(hdr, 0, 1)
    assert outcome.reason == m.SEG_UE
    assert outcome.slice_index == m.slice_of(hdr.address, 0, 0)
    assert firewall.counters(outcome.slice_index) == 1 << 16
    for _ in range(20):
        firewall.send(hdr, 0, 1)
    assert len(firewall.log) == m.LOG_DEPTH
    assert firewall.overflow == 5

    firewall.uncorrectable[outcome.slice_index] = m.COUNTER_MAX
    firewall.send(hdr, 0, 1)
    assert firewall.uncorrectable[outcome.slice_index] == m.COUNTER_MAX


# -----------------------------------------------------------------------------
# Generated cases
# -----------------------------------------------------------------------------

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
CASES = REPOSITORY / "tests" / "cases"


def case_files(root):
    files = [pathlib.Path("README.rst")]
    for case in gen_cases.CASE_NAMES:
        files += [p.relative_to(root) for p in (root / case).iterdir() if p.is_file()]
    return sorted(files)


def test_regeneration_is_identical(tmp_path):
    gen_cases.generate(tmp_path)
    generated = case_files(tmp_path)
    assert generated == case_files(CASES)
    for name in generated:
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name


def read_memh(path):
    return [int(line, 16) for line in path.read_text().split()]


@pytest.mark.parametrize("case", gen_cases.CASE_NAMES)
def test_case_files_replay(case):
    folder = CASES / case
    firewall = m.Firewall()
    firewall.ctrl = read_memh(folder / "ctrl.memh")[0]

    segments = read_memh(folder / "segments.memh")
    assert len(segments) <= gen_cases.MAX_SEGMENTS
    for index, word in zip(read_memh(folder / "segments_index.memh"), segments, strict=True):
        assert word >> 26 & 0x3F == 0
        firewall.write_segment(index, word & 0x3FFFFFF, word >> 32)

    ranges = read_memh(folder / "ranges.memh")
    assert len(ranges) <= gen_cases.MAX_RANGES
    for index, word in zip(read_memh(folder / "ranges_index.memh"), ranges, strict=True):
        assert word >> 57 & 0x7F == 0
        firewall.write_range(index, word & ((1 << 57) - 1), word >> 64)

    lines = read_memh(folder / "headers.memh")
    assert 0 < len(lines) <= gen_cases.MAX_HEADERS
    for line in lines:
        assert line >> 96 & ((1 << 23) - 1) == 0
        outcome = firewall.send(m.Header.unpack(line & ((1 << 96) - 1)), line >> 127, line >> 119 & 3)
        assert (outcome.slice_index, outcome.reason) == (line >> 124 & 7, line >> 121 & 7)

    counts = folder / "expected_counts.memh"
    if counts.exists():
        assert read_memh(counts) == [firewall.counters(s) for s in range(m.NUM_SLICES)]
    else:
        assert not any(firewall.corrected) and not any(firewall.uncorrectable)

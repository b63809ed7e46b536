#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : testbench cases from the reference model
# =============================================================================

import argparse
import functools
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import mfw_model as m

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
DEFAULT_OUTPUT = REPOSITORY / "tests" / "cases"

MAX_SEGMENTS = 16
MAX_RANGES = 48
MAX_HEADERS = 200
WIDTH = 8

FULL = 0xFFFFFF

# -----------------------------------------------------------------------------
# Case description
# -----------------------------------------------------------------------------


class Case:
    def __init__(self, name, summary, seed, ctrl=m.ctrl_value()):
        self.name = name
        self.summary = summary
        self.random = random.Random(seed)
        self.ctrl = ctrl
        self.segments = []
        self.ranges = []
        self.headers = []

    def segment(self, index, valid=1, count=1, first_bucket=0, mask=0, reserved=None):
        if reserved is None:
            reserved = self.random.getrandbits(14)
        payload = m.SegmentEntry(valid, count, first_bucket, reserved).pack()
        self.segments.append((index, payload, mask))

    def range(self, index, base, limit, owner, read=1, write=1, valid=1, mask=0):
        payload = m.RangeEntry(valid, read, write, owner, limit, base).pack()
        self.ranges.append((index, payload, mask))

    def header(self, segment, page, partition, write=False, writeback=None, port=None, low=None):
        """Add one header, with write access when `write` is set or on the writeback channel."""
        rng = self.random
        if writeback is None:
            writeback = write and rng.random() < 0.5
        if port is None:
            port = rng.randrange(m.NUM_PORTS)
        if low is None:
            low = rng.getrandbits(6)
        opcode = rng.getrandbits(5) if writeback else (0x10 if write else 0) | rng.getrandbits(4)
        line = (segment & 0xFF) << 30 | (page & FULL) << 6 | low
        self.add(line, partition, opcode, bool(writeback), port)

    def add(self, line, partition, opcode, writeback, port):
        hdr = m.Header(line=line, partition=partition, opcode=opcode, tag=len(self.headers),
                       source=self.random.getrandbits(10), attributes=self.random.getrandbits(25))
        self.headers.append((writeback, port, hdr))


# -----------------------------------------------------------------------------
# Error masks
# -----------------------------------------------------------------------------


def bits(*positions):
    mask = 0
    for position in positions:
        mask |= 1 << position
    return mask

SEG_C2 = m.SEGMENT_CODE.check_bit(2)
SEG_OVERALL = m.SEGMENT_CODE.overall_bit
RANGE_C0 = m.RANGE_CODE.check_bit(0)
RANGE_C5 = m.RANGE_CODE.check_bit(5)
RANGE_OVERALL = m.RANGE_CODE.overall_bit


def entry(bucket, lane):
    return m.bucket_entries(bucket, WIDTH)[lane]


# -----------------------------------------------------------------------------
# basic
# -----------------------------------------------------------------------------


def case_basic():
    case = Case("basic", "Every reason at least twice with W = 8, all four ports and both channels.", 101)

    # Segment 0x10: one bucket with permit, access, owner, multi-hit and gap regions
    case.segment(0x10, count=1, first_bucket=2)
    case.range(entry(2, 0), 0x000000, 0x0000FF, owner=5)
    case.range(entry(2, 1), 0x000100, 0x0001FF, owner=5, write=0)
    case.range(entry(2, 2), 0x000200, 0x0002FF, owner=9, read=0)
    case.range(entry(2, 3), 0x000300, 0x0003FF, owner=5)
    case.range(entry(2, 4), 0x000380, 0x00047F, owner=5)
    case.range(entry(2, 5), 0x000500, 0x0005FF, owner=5, valid=0)
    case.range(entry(2, 7), 0x800000, FULL, owner=12)

    # Segment 0x11: whole segment to partition 7, a double error in lane 6
    case.segment(0x11, count=1, first_bucket=3)
    case.range(entry(3, 0), 0x000000, FULL, owner=7)
    case.range(entry(3, 6), 0x000000, 0x00000F, owner=7, valid=0, mask=bits(20, 33))

    # Segment 0x12 invalid, 0x13 count 0, 0x14 double error, 0x15 clean with two buckets
    case.segment(0x12, valid=0, count=1, first_bucket=2)
    case.segment(0x13, count=0, first_bucket=2)
    case.segment(0x14, count=1, first_bucket=4, mask=bits(15, 16))
    case.segment(0x15, count=2, first_bucket=4)
    case.range(entry(4, 2), 0x000000, 0x3FFFFF, owner=33, write=0)
    case.range(entry(5, 6), 0x400000, FULL, owner=33)

    rng = case.random
    plan = []

    # Permitted traffic on both channels
    plan += [(0x10, rng.randrange(0x000, 0x100), 5, write) for write in (False, True) for _ in range(8)]
    plan += [(0x10, rng.randrange(0x100, 0x200), 5, False) for _ in range(6)]
    plan += [(0x10, rng.randrange(0x200, 0x300), 9, True) for _ in range(6)]
    plan += [(0x10, rng.randrange(0x800000, FULL + 1), 12, rng.random() < 0.5) for _ in range(6)]
    plan += [(0x15, rng.randrange(0, 0x400000), 33, False) for _ in range(6)]
    plan += [(0x15, rng.randrange(0x400000, FULL + 1), 33, rng.random() < 0.5) for _ in range(6)]

    # Denials
    plan += [(0x10, rng.randrange(0x000, 0x100), 6, rng.random() < 0.5) for _ in range(6)]
    plan += [(0x10, rng.randrange(0x100, 0x200), 5, True) for _ in range(6)]
    plan += [(0x10, rng.randrange(0x200, 0x300), 9, False) for _ in range(6)]
    plan += [(0x15, rng.randrange(0, 0x400000), 33, True) for _ in range(4)]
    plan += [(0x10, rng.randrange(0x380, 0x400), 5, rng.random() < 0.5) for _ in range(6)]
    plan += [(0x10, rng.randrange(0x500, 0x800000), 5, rng.random() < 0.5) for _ in range(6)]
    plan += [(0x11, rng.randrange(0, FULL + 1), 7, rng.random() < 0.5) for _ in range(6)]
    plan += [(segment, rng.randrange(0, 0x100), 5, rng.random() < 0.5) for segment in (0x12, 0x13, 0x20) for _ in range(3)]
    plan += [(0x14, rng.randrange(0, FULL + 1), 5, rng.random() < 0.5) for _ in range(6)]

    rng.shuffle(plan)
    for number, (segment, page, partition, write) in enumerate(plan):
        case.header(segment, page, partition, write=write, port=number % m.NUM_PORTS)
    return case


# -----------------------------------------------------------------------------
# ecc
# -----------------------------------------------------------------------------


def case_ecc():
    case = Case("ecc", "Single and double errors planted in segment and range entries, and headers that read them.", 202)

    # 0x30: corrected segment data bit, corrected hit entry, corrected check bit in an idle lane
    case.segment(0x30, count=1, first_bucket=8, mask=bits(16))
    case.range(entry(8, 0), 0x000000, 0x7FFFFF, owner=3, mask=bits(30))
    case.range(entry(8, 1), 0x800000, FULL, owner=4, write=0)
    case.range(entry(8, 5), 0x000000, 0x00000F, owner=3, valid=0, mask=bits(RANGE_C0))

    # 0x31: double error in a lane that would not hit
    case.segment(0x31, count=1, first_bucket=9)
    case.range(entry(9, 0), 0x000000, FULL, owner=3)
    case.range(entry(9, 7), 0x000000, 0x000000, owner=3, valid=0, mask=bits(1, 50))

    # 0x32: double error in the segment entry, its pointer leads to clean bucket 10
    case.segment(0x32, count=1, first_bucket=10, mask=bits(3, 24))
    case.range(entry(10, 0), 0x000000, FULL, owner=3)

    # 0x33: overall bit corrected, two buckets, corrected error in the first, double in the second
    case.segment(0x33, count=2, first_bucket=11, mask=bits(SEG_OVERALL))
    case.range(entry(11, 3), 0x000000, 0x0FFFFF, owner=3, mask=bits(RANGE_OVERALL))
    case.range(entry(12, 4), 0x100000, FULL, owner=3, mask=bits(RANGE_C5, 56))

    # 0x34: double error through the overall bit of the segment entry
    case.segment(0x34, count=1, first_bucket=10, mask=bits(SEG_OVERALL, 23))

    # 0x35: corrected check bit, three buckets, corrected entries in the hit and idle lanes
    case.segment(0x35, count=3, first_bucket=13, mask=bits(SEG_C2))
    case.range(entry(13, 2), 0x000000, 0x00FFFF, owner=3)
    case.range(entry(14, 6), 0x010000, 0x01FFFF, owner=3, read=0)
    case.range(entry(15, 7), 0x020000, FULL, owner=3, mask=bits(5))
    case.range(entry(15, 1), 0x000000, 0x000000, owner=3, valid=0, mask=bits(RANGE_OVERALL))

    # 0x36: corrected owner bit and a corrected limit bit, so the corrected fields decide
    case.segment(0x36, count=1, first_bucket=16)
    case.range(entry(16, 0), 0x000000, 0x0FFFFF, owner=0x11, mask=bits(48))
    case.range(entry(16, 1), 0x100000, 0x1FFFFF, owner=0x11, mask=bits(24 + 20))

    # 0x37: overlapping entries behind a double error, so RANGE_UE wins over MULTI_HIT
    case.segment(0x37, count=1, first_bucket=17)
    case.range(entry(17, 0), 0x000000, FULL, owner=3)
    case.range(entry(17, 1), 0x000000, FULL, owner=3, mask=bits(8, 9))

    # 0x38: clean segment and bucket as a control
    case.segment(0x38, count=1, first_bucket=18)
    case.range(entry(18, 0), 0x000000, FULL, owner=3)

    rng = case.random
    plan = []
    plan += [(0x30, rng.randrange(0, 0x800000), 3, rng.random() < 0.5) for _ in range(10)]
    plan += [(0x30, rng.randrange(0x800000, FULL + 1), 4, False) for _ in range(4)]
    plan += [(0x30, rng.randrange(0x800000, FULL + 1), 4, True) for _ in range(3)]
    plan += [(0x31, rng.randrange(0, FULL + 1), 3, rng.random() < 0.5) for _ in range(8)]
    plan += [(0x32, rng.randrange(0, FULL + 1), 3, rng.random() < 0.5) for _ in range(6)]
    plan += [(0x33, rng.randrange(0, 0x100000), 3, rng.random() < 0.5) for _ in range(5)]
    plan += [(0x33, rng.randrange(0x100000, FULL + 1), 3, rng.random() < 0.5) for _ in range(5)]
    plan += [(0x34, rng.randrange(0, FULL + 1), 3, rng.random() < 0.5) for _ in range(6)]
    plan += [(0x35, rng.randrange(0, 0x10000), 3, rng.random() < 0.5) for _ in range(5)]
    plan += [(0x35, rng.randrange(0x10000, 0x20000), 3, rng.random() < 0.5) for _ in range(5)]
    plan += [(0x35, rng.randrange(0x20000, FULL + 1), 3, rng.random() < 0.5) for _ in range(5)]
    plan += [(0x36, rng.randrange(0, 0x200000), 0x11, rng.random() < 0.5) for _ in range(6)]
    plan += [(0x36, rng.randrange(0, 0x200000), 0x10, rng.random() < 0.5) for _ in range(4)]
    plan += [(0x36, rng.randrange(0x200000, FULL + 1), 0x11, False) for _ in range(3)]
    plan += [(0x37, rng.randrange(0, FULL + 1), 3, rng.random() < 0.5) for _ in range(6)]
    plan += [(0x38, rng.randrange(0, FULL + 1), 3, rng.random() < 0.5) for _ in range(8)]

    rng.shuffle(plan)
    for segment, page, partition, write in plan:
        case.header(segment, page, partition, write=write)
    return case


# -----------------------------------------------------------------------------
# multibucket
# -----------------------------------------------------------------------------


def case_multibucket():
    case = Case("multibucket", "Segments of one to three buckets, a hit in each bucket, hits across buckets and count 0.", 303)

    # 0x40: one bucket, hit in lane 3
    case.segment(0x40, count=1, first_bucket=20)
    case.range(entry(20, 3), 0x000000, 0x0FFFFF, owner=2)

    # 0x41: two buckets, one region in each
    case.segment(0x41, count=2, first_bucket=21)
    case.range(entry(21, 7), 0x000000, 0x0FFFFF, owner=2)
    case.range(entry(22, 0), 0x100000, 0x1FFFFF, owner=2)
    case.range(entry(22, 5), 0x200000, 0x2FFFFF, owner=2, read=0)

    # 0x42: three buckets, one region in each, owner mismatch in the third
    case.segment(0x42, count=3, first_bucket=24)
    case.range(entry(24, 1), 0x000000, 0x0FFFFF, owner=2)
    case.range(entry(25, 4), 0x100000, 0x1FFFFF, owner=2)
    case.range(entry(26, 6), 0x200000, 0x2FFFFF, owner=8)

    # 0x43: three buckets across the wrap of the entry index (1016..1023, 0..7, 8..15)
    case.segment(0x43, count=3, first_bucket=127)
    case.range(entry(127, 7), 0x000000, 0x0FFFFF, owner=2)
    case.range(entry(128, 0), 0x100000, 0x1FFFFF, owner=2)
    case.range(entry(129, 2), 0x200000, 0x2FFFFF, owner=2)

    # 0x44: two buckets with one region present in both
    case.segment(0x44, count=2, first_bucket=30)
    case.range(entry(30, 2), 0x000000, 0x0FFFFF, owner=2)
    case.range(entry(31, 2), 0x080000, 0x17FFFF, owner=2)

    # 0x45: count 0
    case.segment(0x45, count=0, first_bucket=20)

    # 0x46: three buckets, first bucket 300 aliases entry 352
    case.segment(0x46, count=3, first_bucket=300)
    case.range(entry(300, 0), 0x000000, 0x00FFFF, owner=2)
    case.range(entry(302, 7), 0x010000, 0x01FFFF, owner=2)
    case.range(entry(301, 3), 0x018000, 0x01FFFF, owner=2)

    # 0x47: shares buckets 25 and 26 with 0x42
    case.segment(0x47, count=2, first_bucket=25)

    rng = case.random
    plan = []
    plan += [(0x40, rng.randrange(0, 0x100000), 2, rng.random() < 0.5) for _ in range(8)]
    plan += [(0x40, rng.randrange(0x100000, FULL + 1), 2, False) for _ in range(3)]
    for low, partition, count in ((0x000000, 2, 7), (0x100000, 2, 7), (0x200000, 2, 5), (0x300000, 2, 3)):
        plan += [(0x41, rng.randrange(low, low + 0x100000), partition, rng.random() < 0.5) for _ in range(count)]
    plan += [(0x41, rng.randrange(0x200000, 0x300000), 2, True) for _ in range(3)]
    for low in (0x000000, 0x100000, 0x200000, 0x300000):
        plan += [(0x42, rng.randrange(low, low + 0x100000), 2, rng.random() < 0.5) for _ in range(6)]
    plan += [(0x42, rng.randrange(0x200000, 0x300000), 8, rng.random() < 0.5) for _ in range(4)]
    for low in (0x000000, 0x100000, 0x200000):
        plan += [(0x43, rng.randrange(low, low + 0x100000), 2, rng.random() < 0.5) for _ in range(6)]
    plan += [(0x44, rng.randrange(0x000000, 0x080000), 2, rng.random() < 0.5) for _ in range(5)]
    plan += [(0x44, rng.randrange(0x080000, 0x100000), 2, rng.random() < 0.5) for _ in range(6)]
    plan += [(0x44, rng.randrange(0x100000, 0x180000), 2, rng.random() < 0.5) for _ in range(5)]
    plan += [(0x45, rng.randrange(0, FULL + 1), 2, rng.random() < 0.5) for _ in range(6)]
    plan += [(0x46, rng.randrange(0x000000, 0x010000), 2, rng.random() < 0.5) for _ in range(5)]
    plan += [(0x46, rng.randrange(0x010000, 0x018000), 2, rng.random() < 0.5) for _ in range(5)]
    plan += [(0x46, rng.randrange(0x018000, 0x020000), 2, rng.random() < 0.5) for _ in range(5)]
    plan += [(0x47, rng.randrange(0x100000, 0x200000), 2, rng.random() < 0.5) for _ in range(4)]
    plan += [(0x47, rng.randrange(0x200000, 0x300000), 8, rng.random() < 0.5) for _ in range(4)]
    plan += [(0x47, rng.randrange(0x000000, 0x100000), 2, rng.random() < 0.5) for _ in range(4)]

    rng.shuffle(plan)
    for segment, page, partition, write in plan:
        case.header(segment, page, partition, write=write)
    return case


# -----------------------------------------------------------------------------
# addrmap0 .. addrmap3
# -----------------------------------------------------------------------------

ADDRMAP_MODES = ((0, 0), (1, 1), (2, 0), (3, 1))
ADDRMAP_SEGMENTS = (0x00, 0x01, 0x02, 0x04, 0x08, 0x10, 0x20, 0x40,
                    0x80, 0xFF, 0x5A, 0xA5, 0x3C, 0xC3, 0x7E, 0x81)


def case_addrmap(number):
    gran, fold = ADDRMAP_MODES[number]
    low = 6 + 2 * gran
    summary = "Address map with gran {} (PA[{}:{}]), fold {}.".format(gran, low + 2, low, "on" if fold else "off")
    case = Case("addrmap{}".format(number), summary, 400 + number, ctrl=m.ctrl_value(1, gran, fold))

    # Every programmed segment points at one bucket that permits partition 1
    for segment in ADDRMAP_SEGMENTS:
        case.segment(segment, count=1, first_bucket=0)
    case.range(entry(0, 0), 0x000000, FULL, owner=1)

    rng = case.random
    lines = []

    # One address bit at a time, then every slice value in the selected field
    lines += [1 << bit for bit in range(38)]
    lines += [value << (low - 6) for value in range(8)]

    # Random addresses in programmed segments, then a few in empty ones
    while len(lines) < 150:
        segment = rng.choice(ADDRMAP_SEGMENTS)
        lines.append(segment << 30 | rng.getrandbits(30))
    while len(lines) < 166:
        segment = rng.randrange(256)
        if segment not in ADDRMAP_SEGMENTS:
            lines.append(segment << 30 | rng.getrandbits(30))

    for position, line in enumerate(lines):
        partition = 1 if position % 9 else 2
        writeback = rng.random() < 0.4
        opcode = rng.getrandbits(5)
        case.add(line, partition, opcode, writeback, rng.randrange(m.NUM_PORTS))
    return case


# -----------------------------------------------------------------------------
# Expected results and files
# -----------------------------------------------------------------------------

CASE_BUILDERS = [case_basic, case_ecc, case_multibucket] + [
    functools.partial(case_addrmap, n) for n in range(len(ADDRMAP_MODES))]
CASE_NAMES = ["basic", "ecc", "multibucket"] + ["addrmap{}".format(n) for n in range(len(ADDRMAP_MODES))]


def evaluate(case):
    firewall = m.Firewall(WIDTH)
    firewall.ctrl = case.ctrl
    for index, payload, mask in case.segments:
        firewall.write_segment(index, payload, mask)
    for index, payload, mask in case.ranges:
        firewall.write_range(index, payload, mask)

    results = [firewall.send(hdr, writeback, port) for writeback, port, hdr in case.headers]
    return firewall, results


def check_limits(case, results):
    if len(case.segments) > MAX_SEGMENTS or len(case.ranges) > MAX_RANGES or len(case.headers) > MAX_HEADERS:
        raise ValueError("case {} exceeds the programming limits".format(case.name))
    if len({index for index, _, _ in case.segments}) != len(case.segments):
        raise ValueError("case {} programs a segment twice".format(case.name))
    if len({index for index, _, _ in case.ranges}) != len(case.ranges):
        raise ValueError("case {} programs a range entry twice".format(case.name))

    # Counts of a denied segment must not depend on whether its bank reads are counted
    planted = {index for index, _, mask in case.ranges if mask}
    tables = m.Tables()
    for index, payload, mask in case.segments:
        tables.write_segment(index, payload, mask)
    for (writeback, port, hdr), outcome in zip(case.headers, results):
        if outcome.reason in (m.SEGMENT, m.SEG_UE):
            pointer = m.SegmentEntry.unpack(tables.read_segment(hdr.segment)[0]).first_bucket
            if planted & set(m.bucket_entries(pointer, WIDTH)):
                raise ValueError("case {}: header {} of a denied segment reads a planted error".format(case.name, hdr.tag))

    if case.name == "basic":
        reasons = [outcome.reason for outcome in results]
        for reason in range(8):
            if reasons.count(reason) < 2:
                raise ValueError("basic has reason {} fewer than twice".format(m.REASON_NAMES[reason]))
        if {port for _, port, _ in case.headers} != set(range(m.NUM_PORTS)):
            raise ValueError("basic does not use every port")


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(folder, case):
    firewall, results = evaluate(case)
    check_limits(case, results)
    folder.mkdir(parents=True, exist_ok=True)

    write_lines(folder / "ctrl.memh", ["{:08x}".format(case.ctrl)])
    write_lines(folder / "segments.memh", ["{:08x}{:08x}".format(mask, payload) for _, payload, mask in case.segments])
    write_lines(folder / "segments_index.memh", ["{:02x}".format(index) for index, _, _ in case.segments])
    write_lines(folder / "ranges.memh", ["{:016x}{:016x}".format(mask, payload) for _, payload, mask in case.ranges])
    write_lines(folder / "ranges_index.memh", ["{:03x}".format(index) for index, _, _ in case.ranges])

    lines = []
    for (writeback, port, hdr), outcome in zip(case.headers, results):
        word = (int(writeback) << 127 | outcome.slice_index << 124 | outcome.reason << 121
                | port << 119 | hdr.pack())
        lines.append("{:032x}".format(word))
    write_lines(folder / "headers.memh", lines)

    counts = folder / "expected_counts.memh"
    if any(firewall.corrected) or any(firewall.uncorrectable):
        write_lines(counts, ["{:08x}".format(firewall.counters(s)) for s in range(m.NUM_SLICES)])
    elif counts.exists():
        counts.unlink()
    return results


# -----------------------------------------------------------------------------
# Generator note
# -----------------------------------------------------------------------------

README_HEAD = """\
Test cases
==========

The cases below were written by model/gen_cases.py from the reference model
(model/mfw_model.py), with fixed seeds, for W = 8. The script is run again
after any change to the model, and it rewrites these folders and this file
with identical contents when nothing has changed.

1. Cases
--------

The cases are listed in the table below. Counts are lines in each file.

.. list-table::
   :header-rows: 1

   * - case
     - CTRL
     - segments
     - ranges
     - headers
     - contents
"""

README_FORMAT = """
2. File format
--------------

Each file holds one hexadecimal word per line, readable by ``$readmemh``.
Only the entries listed are programmed, and every other entry keeps its reset
value (the all-zero codeword). The mask is XORed into the full codeword at the
write (TBL_INJ0 and TBL_INJ1), and a mask of zero writes a clean entry. The
files of a case are described in the table below.

.. list-table::
   :header-rows: 1

   * - file
     - digits
     - contents
   * - ctrl.memh
     - 8
     - CTRL value (bit 0 enable, bits 2:1 gran, bit 3 fold)
   * - segments.memh
     - 16
     - [63:32] mask of the 32-bit codeword, [31:26] zero, [25:0] payload
   * - segments_index.memh
     - 2
     - segment index of the same line of segments.memh
   * - ranges.memh
     - 32
     - [127:64] mask of the 64-bit codeword, [63:57] zero, [56:0] payload
   * - ranges_index.memh
     - 3
     - range entry index (0 to 1023) of the same line of ranges.memh
   * - headers.memh
     - 32
     - [127] writeback channel, [126:124] expected slice, [123:121] expected
       reason (0 is permitted), [120:119] fabric port, [118:96] zero,
       [95:0] header
   * - expected_counts.memh
     - 8
     - one line per slice, {UE count[15:0], CE count[15:0]} after the case,
       present only where the case plants errors

Headers are sent in file order. The tag of each header is its line number,
counted from 0, so that completions and home-agent headers can be matched.
No header that its segment entry denies reads a bucket with a planted error,
so the counts do not depend on whether such bank reads are counted.

The expected counts hold when every header is checked once. A permitted
header that is checked while its class has no home-agent credit is checked
again when it is granted, and counts its errors twice, so the testbench must
keep home-agent credits available in the cases that have expected counts.
"""


def write_readme(output, cases):
    lines = [README_HEAD]
    for case in cases:
        lines.append("   * - {}\n     - 0x{:x}\n     - {}\n     - {}\n     - {}\n     - {}\n".format(
            case.name, case.ctrl, len(case.segments), len(case.ranges), len(case.headers), case.summary))
    lines.append(README_FORMAT)
    (output / "README.rst").write_text("".join(lines))


def generate(output=DEFAULT_OUTPUT):
    output = pathlib.Path(output)
    output.mkdir(parents=True, exist_ok=True)
    cases = [builder() for builder in CASE_BUILDERS]
    for case in cases:
        write_case(output / case.name, case)
    write_readme(output, cases)
    return cases


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--output", default=str(DEFAULT_OUTPUT), help="folder of the cases")
    arguments = parser.parse_args()
    for case in generate(arguments.output):
        print("{:12} {:3} headers".format(case.name, len(case.headers)))


if __name__ == "__main__":
    main()

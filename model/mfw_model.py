# =============================================================================
# mfw_model.py : reference model of the memory firewall
# =============================================================================

from dataclasses import dataclass, field

# -----------------------------------------------------------------------------
# Sizes
# -----------------------------------------------------------------------------

NUM_SLICES   = 8
NUM_PORTS    = 4
NUM_SEGMENTS = 256
NUM_ENTRIES  = 1024
NUM_BANKS    = 8
MAX_BUCKETS  = 3
DEFAULT_W    = 8
COUNTER_MAX  = 0xFFFF
LOG_DEPTH    = 16

# -----------------------------------------------------------------------------
# Reason codes
# -----------------------------------------------------------------------------

PERMIT    = 0
NO_HIT    = 1
MULTI_HIT = 2
OWNER     = 3
ACCESS    = 4
SEGMENT   = 5
SEG_UE    = 6
RANGE_UE  = 7

REASON_NAMES = {
    PERMIT:    "PERMIT",
    NO_HIT:    "NO_HIT",
    MULTI_HIT: "MULTI_HIT",
    OWNER:     "OWNER",
    ACCESS:    "ACCESS",
    SEGMENT:   "SEGMENT",
    SEG_UE:    "SEG_UE",
    RANGE_UE:  "RANGE_UE",
}

# -----------------------------------------------------------------------------
# SEC-DED codes
# -----------------------------------------------------------------------------

CLEAN         = 0
CORRECTED     = 1
UNCORRECTABLE = 2


def parity(value):
    return bin(value).count("1") & 1


def hamming_positions(count):
    positions = []
    candidate = 3
    while len(positions) < count:
        if candidate & (candidate - 1):
            positions.append(candidate)
        candidate += 1
    return positions


class SecDed:
    """Extended Hamming code with the data in the low bits of the codeword."""

    def __init__(self, data_bits, check_bits):
        self.data_bits = data_bits
        self.check_bits = check_bits
        self.width = data_bits + check_bits + 1
        self.positions = hamming_positions(data_bits)
        if self.positions[-1] >= (1 << check_bits):
            raise ValueError("check bits too few for the data width")
        self.data_mask = (1 << data_bits) - 1
        self.check_masks = []
        for j in range(check_bits):
            mask = 0
            for d, position in enumerate(self.positions):
                if position >> j & 1:
                    mask |= 1 << d
            self.check_masks.append(mask)

    def syndrome_bits(self, data):
        value = 0
        for j, mask in enumerate(self.check_masks):
            value |= parity(data & mask) << j
        return value

    def encode(self, data):
        if data >> self.data_bits:
            raise ValueError("data wider than the code")
        checks = self.syndrome_bits(data)
        overall = parity(data) ^ parity(checks)
        return data | checks << self.data_bits | overall << (self.width - 1)

    def decode(self, codeword):
        """Return (corrected data, status)."""
        data = codeword & self.data_mask
        stored = codeword >> self.data_bits & ((1 << self.check_bits) - 1)
        syndrome = self.syndrome_bits(data) ^ stored
        total = parity(codeword)
        if total == 0 and syndrome == 0:
            return data, CLEAN
        if total == 0:
            return data, UNCORRECTABLE

        # Single error: overall bit, a check bit, or the data bit the syndrome names
        if syndrome and syndrome & (syndrome - 1):
            data ^= 1 << self.positions.index(syndrome)
        return data, CORRECTED

    def check_bit(self, j):
        return self.data_bits + j

    @property
    def overall_bit(self):
        return self.width - 1


SEGMENT_CODE = SecDed(26, 5)
RANGE_CODE   = SecDed(57, 6)

# -----------------------------------------------------------------------------
# Table entries
# -----------------------------------------------------------------------------


@dataclass
class SegmentEntry:
    valid: int = 0
    count: int = 0
    first_bucket: int = 0
    reserved: int = 0

    def pack(self):
        return ((self.valid & 1) << 25
                | (self.count & 3) << 23
                | (self.first_bucket & 0x1FF) << 14
                | (self.reserved & 0x3FFF))

    @classmethod
    def unpack(cls, payload):
        return cls(valid=payload >> 25 & 1,
                   count=payload >> 23 & 3,
                   first_bucket=payload >> 14 & 0x1FF,
                   reserved=payload & 0x3FFF)


@dataclass
class RangeEntry:
    valid: int = 0
    read: int = 0
    write: int = 0
    owner: int = 0
    limit: int = 0
    base: int = 0

    def pack(self):
        return ((self.valid & 1) << 56
                | (self.read & 1) << 55
                | (self.write & 1) << 54
                | (self.owner & 0x3F) << 48
                | (self.limit & 0xFFFFFF) << 24
                | (self.base & 0xFFFFFF))

    @classmethod
    def unpack(cls, payload):
        return cls(valid=payload >> 56 & 1,
                   read=payload >> 55 & 1,
                   write=payload >> 54 & 1,
                   owner=payload >> 48 & 0x3F,
                   limit=payload >> 24 & 0xFFFFFF,
                   base=payload & 0xFFFFFF)

    def hits(self, page):
        return bool(self.valid) and self.base <= page <= self.limit


# -----------------------------------------------------------------------------
# Header
# -----------------------------------------------------------------------------


@dataclass
class Header:
    line: int = 0          # PA[43:6]
    partition: int = 0
    opcode: int = 0
    tag: int = 0
    source: int = 0
    attributes: int = 0

    @property
    def address(self):
        return self.line << 6

    @property
    def segment(self):
        return self.line >> 30 & 0xFF

    @property
    def page(self):
        return self.line >> 6 & 0xFFFFFF

    def pack(self):
        return ((self.line & ((1 << 38) - 1)) << 58
                | (self.partition & 0x3F) << 52
                | (self.opcode & 0x1F) << 47
                | (self.tag & 0xFFF) << 35
                | (self.source & 0x3FF) << 25
                | (self.attributes & 0x1FFFFFF))

    @classmethod
    def unpack(cls, value):
        return cls(line=value >> 58 & ((1 << 38) - 1),
                   partition=value >> 52 & 0x3F,
                   opcode=value >> 47 & 0x1F,
                   tag=value >> 35 & 0xFFF,
                   source=value >> 25 & 0x3FF,
                   attributes=value & 0x1FFFFFF)


def needs_write(header, writeback):
    return bool(writeback) or bool(header.opcode >> 4 & 1)


# -----------------------------------------------------------------------------
# Address map and CTRL
# -----------------------------------------------------------------------------


def ctrl_value(enable=1, gran=0, fold=0):
    return (enable & 1) | (gran & 3) << 1 | (fold & 1) << 3


def ctrl_fields(value):
    return value & 1, value >> 1 & 3, value >> 3 & 1


def slice_of(address, gran, fold):
    address &= (1 << 44) - 1
    low = 6 + 2 * gran
    result = address >> low & 7
    if fold:
        shift = low + 3
        while shift <= 43:
            result ^= address >> shift & 7
            shift += 3
    return result


# -----------------------------------------------------------------------------
# Bucket mapping
# -----------------------------------------------------------------------------


def bucket_entries(bucket, width=DEFAULT_W):
    return [(bucket * width + lane) % NUM_ENTRIES for lane in range(width)]


def bank_of(entry):
    return entry % NUM_BANKS


def row_of(entry):
    return entry // NUM_BANKS


def segment_buckets(entry):
    return [(entry.first_bucket + k) % NUM_ENTRIES for k in range(entry.count)]


# -----------------------------------------------------------------------------
# Tables
# -----------------------------------------------------------------------------


class Tables:
    """Segment and range tables of one slice, held as codewords."""

    def __init__(self):
        self.segments = [0] * NUM_SEGMENTS
        self.ranges = [0] * NUM_ENTRIES

    def write_segment(self, index, payload, mask=0):
        self.segments[index] = SEGMENT_CODE.encode(payload) ^ mask

    def write_range(self, index, payload, mask=0):
        self.ranges[index] = RANGE_CODE.encode(payload) ^ mask

    def read_segment(self, index):
        return SEGMENT_CODE.decode(self.segments[index])

    def read_range(self, index):
        return RANGE_CODE.decode(self.ranges[index])


# -----------------------------------------------------------------------------
# Check of one header
# -----------------------------------------------------------------------------


@dataclass
class Check:
    reason: int
    passes: int
    corrected_passes: int
    uncorrectable_passes: int
    hit_entries: list = field(default_factory=list)


def check_header(tables, header, writeback, enable=1, width=DEFAULT_W):
    """Verdict and error accounting of one header in one slice."""
    payload, segment_status = tables.read_segment(header.segment)
    segment = SegmentEntry.unpack(payload)

    # A segment entry that denies makes one pass, and its bank reads are not
    # counted because the bucket pointer it carries is meaningless.
    usable = segment_status != UNCORRECTABLE and segment.valid and segment.count != 0
    buckets = segment_buckets(segment) if usable else []
    passes = max(1, len(buckets))

    corrected_passes = 0
    uncorrectable_passes = 0
    range_error = False
    hit_entries = []
    for number in range(passes):
        statuses = [segment_status] if number == 0 else []
        if usable:
            for entry_index in bucket_entries(buckets[number], width):
                entry_payload, status = tables.read_range(entry_index)
                statuses.append(status)
                if status == UNCORRECTABLE:
                    range_error = True
                elif RangeEntry.unpack(entry_payload).hits(header.page):
                    hit_entries.append(entry_index)
        corrected_passes += CORRECTED in statuses
        uncorrectable_passes += UNCORRECTABLE in statuses

    # Priority order
    if segment_status == UNCORRECTABLE:
        reason = SEG_UE
    elif not usable:
        reason = SEGMENT
    elif range_error:
        reason = RANGE_UE
    elif len(hit_entries) > 1:
        reason = MULTI_HIT
    elif not hit_entries:
        reason = NO_HIT
    else:
        entry = RangeEntry.unpack(tables.read_range(hit_entries[0])[0])
        allowed = entry.write if needs_write(header, writeback) else entry.read
        if entry.owner != header.partition:
            reason = OWNER
        elif not allowed:
            reason = ACCESS
        else:
            reason = PERMIT

    if not enable:
        reason = PERMIT
    return Check(reason, passes, corrected_passes, uncorrectable_passes, hit_entries)


# -----------------------------------------------------------------------------
# Completion formats
# -----------------------------------------------------------------------------


def response_header(header, writeback, reason):
    return (header.line << 26
            | (header.tag & 0xFFF) << 14
            | (header.source & 0x3FF) << 4
            | (1 if writeback else 0) << 3
            | (reason & 7))


def poison_record(port, header, writeback, reason):
    return (port & 3) << 70 | (header.partition & 0x3F) << 64 | response_header(header, writeback, reason)


def log_words(response, partition, slice_index, port):
    """LOG_DATA0, LOG_DATA1 and LOG_DATA2 of one log entry."""
    return (response & 0xFFFFFFFF,
            response >> 32 & 0xFFFFFFFF,
            (partition & 0x3F) | (slice_index & 7) << 8 | (port & 3) << 12)


def id_value(width=DEFAULT_W):
    return 0x4D46 << 16 | 0x01 << 8 | (width & 0xF)


# -----------------------------------------------------------------------------
# Whole block
# -----------------------------------------------------------------------------


@dataclass
class Outcome:
    slice_index: int
    reason: int
    permitted: bool
    response: int
    log: tuple


class Firewall:
    """Address map, per-slice tables and error counters, and the log."""

    def __init__(self, width=DEFAULT_W):
        self.width = width
        self.ctrl = ctrl_value()
        self.tables = Tables()
        self.corrected = [0] * NUM_SLICES
        self.uncorrectable = [0] * NUM_SLICES
        self.log = []
        self.overflow = 0

    # Table writes are broadcast, so one copy stands for all slices
    def write_segment(self, index, payload, mask=0):
        self.tables.write_segment(index, payload, mask)

    def write_range(self, index, payload, mask=0):
        self.tables.write_range(index, payload, mask)

    def counters(self, slice_index):
        return self.uncorrectable[slice_index] << 16 | self.corrected[slice_index]

    def send(self, header, writeback, port):
        enable, gran, fold = ctrl_fields(self.ctrl)
        slice_index = slice_of(header.address, gran, fold)
        result = check_header(self.tables, header, writeback, enable, self.width)

        self.corrected[slice_index] = min(COUNTER_MAX, self.corrected[slice_index] + result.corrected_passes)
        self.uncorrectable[slice_index] = min(COUNTER_MAX, self.uncorrectable[slice_index] + result.uncorrectable_passes)

        permitted = result.reason == PERMIT
        response = 0 if permitted else response_header(header, writeback, result.reason)
        log = ()
        if not permitted:
            log = log_words(response, header.partition, slice_index, port)
            if len(self.log) < LOG_DEPTH:
                self.log.append(log)
            else:
                self.overflow = min(COUNTER_MAX, self.overflow + 1)
        return Outcome(slice_index, result.reason, permitted, response, log)

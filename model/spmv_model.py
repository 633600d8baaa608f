# Bhilai-SpMV reference model

from dataclasses import dataclass, field

LANES = 16
VECTOR_ENTRIES = 8
DRAIN_ENTRIES = 16
MAX_ROWS = 8192
MAX_COLS = 65536

ERROR_ROW = 1
ERROR_COL = 2
ERROR_ORDER = 4
ERROR_VEC = 8

QUIET_NAN = 0x7FC00000
INFINITY = 0x7F800000
DROPPED_MAX = 0xFFFFFFFF


# FP32 fields

def _fields(word):
    return word >> 31 & 1, word >> 23 & 0xFF, word & 0x7FFFFF


def is_nan(word):
    return (word >> 23 & 0xFF) == 0xFF and (word & 0x7FFFFF) != 0


def _pack_rounded(sign, magnitude, exponent):
    # Round magnitude * 2**exponent to 24 bits with no exponent bound, then
    # flush anything below 2**-126 to zero and saturate to infinity.
    width = magnitude.bit_length()
    if width > 24:
        shift = width - 24
        kept = magnitude >> shift
        rest = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
            if kept >> 24:
                kept >>= 1
                shift += 1
        exponent += shift
    else:
        kept = magnitude << (24 - width)
        exponent -= 24 - width

    biased = exponent + 23 + 127
    if biased >= 0xFF:
        return sign << 31 | INFINITY
    if biased <= 0:
        return sign << 31
    return sign << 31 | biased << 23 | (kept & 0x7FFFFF)


def fp_mul(a, b):
    if is_nan(a) or is_nan(b):
        return QUIET_NAN
    sign_a, exp_a, man_a = _fields(a)
    sign_b, exp_b, man_b = _fields(b)
    sign = sign_a ^ sign_b

    # subnormal inputs read as zero
    zero_a = exp_a == 0
    zero_b = exp_b == 0
    if exp_a == 0xFF or exp_b == 0xFF:
        if zero_a or zero_b:
            return QUIET_NAN
        return sign << 31 | INFINITY
    if zero_a or zero_b:
        return sign << 31

    significand = (man_a | 1 << 23) * (man_b | 1 << 23)
    return _pack_rounded(sign, significand, exp_a + exp_b - 300)


def fp_add(a, b):
    if is_nan(a) or is_nan(b):
        return QUIET_NAN
    sign_a, exp_a, man_a = _fields(a)
    sign_b, exp_b, man_b = _fields(b)

    # infinities
    if exp_a == 0xFF and exp_b == 0xFF:
        return a if sign_a == sign_b else QUIET_NAN
    if exp_a == 0xFF:
        return a
    if exp_b == 0xFF:
        return b

    # zeros, subnormals included
    if exp_a == 0 and exp_b == 0:
        return (sign_a & sign_b) << 31
    if exp_a == 0:
        return b
    if exp_b == 0:
        return a

    # exact sum of two normals
    low = min(exp_a, exp_b)
    term_a = (man_a | 1 << 23) << (exp_a - low)
    term_b = (man_b | 1 << 23) << (exp_b - low)
    total = (-term_a if sign_a else term_a) + (-term_b if sign_b else term_b)
    if total == 0:
        return 0
    return _pack_rounded(1 if total < 0 else 0, abs(total), low - 150)


# Stream records

@dataclass
class NzBeat:
    keep: int
    lanes: list

    @staticmethod
    def from_lanes(entries, filler=(0, 0, 0)):
        keep = 0
        lanes = []
        for index in range(LANES):
            entry = entries[index] if index < len(entries) else None
            if entry is None:
                lanes.append(tuple(filler))
            else:
                keep |= 1 << index
                lanes.append(tuple(entry))
        return NzBeat(keep, lanes)


@dataclass
class Job:
    n_rows: int
    n_cols: int
    beats: list
    vector: list

    def expected_vector_beats(self):
        return -(-self.n_cols // VECTOR_ENTRIES)

    def drain_beats(self):
        return -(-self.n_rows // DRAIN_ENTRIES)

    def present_lanes(self):
        return sum(bin(beat.keep).count("1") for beat in self.beats)


@dataclass
class JobResult:
    sums: list
    drain: list
    error: int
    dropped: int
    present: int
    updates: dict = field(default_factory=dict)


def run_job(job):
    if not 1 <= job.n_rows <= MAX_ROWS or not 1 <= job.n_cols <= MAX_COLS:
        raise ValueError("job size out of range")
    if not job.beats or not job.vector:
        raise ValueError("a job needs at least one nonzero beat and one vector beat")

    received = len(job.vector)
    error = ERROR_VEC if received != job.expected_vector_beats() else 0
    dropped = 0
    present = 0
    highest = 0
    sums = [0] * job.n_rows
    updates = {}

    # apply lanes in stream order
    for beat_index, beat in enumerate(job.beats):
        for lane in range(LANES):
            if not beat.keep >> lane & 1:
                continue
            present += 1
            row, col, value = beat.lanes[lane]
            causes = 0
            if row >= job.n_rows:
                causes |= ERROR_ROW
            if col >= job.n_cols:
                causes |= ERROR_COL
            if col < highest:
                causes |= ERROR_ORDER

            # A lane that passes the first three checks raises the highest
            # column even if its vector beat never arrives, because the
            # check is made before the short vector can be known.
            if not causes:
                highest = col
                if col // VECTOR_ENTRIES >= received:
                    causes |= ERROR_VEC

            if causes:
                error |= causes
                dropped = min(dropped + 1, DROPPED_MAX)
                continue

            x = job.vector[col // VECTOR_ENTRIES][col % VECTOR_ENTRIES]
            product = fp_mul(x, value)
            sums[row] = fp_add(sums[row], product)
            updates.setdefault(row, []).append((beat_index, lane, product, sums[row]))

    # drain in row order, rows past N_ROWS read +0.0
    drain = []
    for beat in range(job.drain_beats()):
        base = beat * DRAIN_ENTRIES
        drain.append([sums[row] if row < job.n_rows else 0
                      for row in range(base, base + DRAIN_ENTRIES)])

    return JobResult(sums, drain, error, dropped, present, updates)


# Beat encodings

NZ_DIGITS = 261
VEC_DIGITS = 65
DRAIN_DIGITS = 129
JOB_DIGITS = 64


def encode_nz(beat, last):
    data = 0
    for index, (row, col, value) in enumerate(beat.lanes):
        lane = (col & 0xFFFF) << 48 | (row & 0xFFFF) << 32 | (value & 0xFFFFFFFF)
        data |= lane << (64 * index)
    return int(bool(last)) << 1040 | (beat.keep & 0xFFFF) << 1024 | data


def decode_nz(word):
    lanes = []
    for index in range(LANES):
        lane = word >> (64 * index) & (2**64 - 1)
        lanes.append((lane >> 32 & 0xFFFF, lane >> 48 & 0xFFFF, lane & 0xFFFFFFFF))
    return NzBeat(word >> 1024 & 0xFFFF, lanes), word >> 1040 & 1


def encode_words(entries, last, last_bit):
    data = 0
    for index, entry in enumerate(entries):
        data |= (entry & 0xFFFFFFFF) << (32 * index)
    return int(bool(last)) << last_bit | data


def decode_words(word, count, last_bit):
    return [word >> (32 * index) & 0xFFFFFFFF for index in range(count)], word >> last_bit & 1


def encode_vec(entries, last):
    return encode_words(entries, last, 256)


def encode_drain(entries, last):
    return encode_words(entries, last, 512)


def job_record(job, result):
    words = [
        job.n_rows - 1,
        job.n_cols - 1,
        len(job.beats),
        len(job.vector),
        len(result.drain),
        result.error,
        result.dropped,
        result.present,
    ]
    return encode_words(words, 0, 256)


def header_record(jobs):
    words = [
        len(jobs),
        sum(len(job.beats) for job in jobs),
        sum(len(job.vector) for job in jobs),
        sum(job.drain_beats() for job in jobs),
    ]
    return encode_words(words, 0, 256)


def hex_line(value, digits):
    text = format(value, "0{}x".format(digits))
    if len(text) != digits:
        raise ValueError("value wider than its field")
    return text

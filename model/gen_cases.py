#!/usr/bin/env python3
# Bhilai-SpMV test cases

import argparse
import os
import random
import struct
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from spmv_model import (
    DRAIN_DIGITS, JOB_DIGITS, LANES, NZ_DIGITS, VEC_DIGITS, VECTOR_ENTRIES,
    Job, NzBeat, encode_drain, encode_nz, encode_vec, header_record,
    hex_line, job_record, run_job,
)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FILES = ("jobs.hex", "nz.hex", "vec.hex", "dr.hex")


# Operand helpers

def f32(number):
    return struct.unpack(">I", struct.pack(">f", number))[0]


def pow2(exponent):
    return (exponent + 127) << 23


ONE = f32(1.0)
MINUS_ONE = f32(-1.0)


def moderate(rng, spread=4):
    sign = rng.getrandbits(1)
    exponent = 127 + rng.randint(-spread, spread)
    return sign << 31 | exponent << 23 | rng.getrandbits(23)


def wild(rng):
    sign = rng.getrandbits(1) << 31
    kind = rng.randrange(10)
    if kind == 0:
        return sign
    if kind == 1:
        return sign | rng.randrange(1, 1 << 23)
    if kind == 2:
        return sign | 0x7F800000
    if kind == 3:
        return sign | 0x7F800000 | rng.randrange(1, 1 << 23)
    if kind == 4:
        return sign | rng.choice((0x00800000, 0x7F7FFFFF, 0x3F800000, 0x3F7FFFFF))
    if kind in (5, 6):
        return sign | rng.randrange(1, 255) << 23 | rng.getrandbits(23)
    return sign | rng.randint(127 - 20, 127 + 20) << 23 | rng.getrandbits(23)


def edge_pair(rng):
    # Pick operand exponents whose product lands next to 2**-126 or 2**128.
    target = rng.choice((-127, -126, -125, 126, 127, 128))
    exp_a = rng.randint(max(1, target + 2), min(254, target + 252))
    exp_b = target + 254 - exp_a
    a = rng.getrandbits(1) << 31 | exp_a << 23 | rng.getrandbits(23)
    b = rng.getrandbits(1) << 31 | exp_b << 23 | rng.getrandbits(23)
    return a, b


def vector(rng, n_cols, beats=None, value=None):
    if beats is None:
        beats = -(-n_cols // VECTOR_ENTRIES)
    return [[value if value is not None else moderate(rng) for _ in range(VECTOR_ENTRIES)]
            for _ in range(beats)]


def set_x(vec, col, value):
    vec[col // VECTOR_ENTRIES][col % VECTOR_ENTRIES] = value


def garbage(rng):
    return (rng.getrandbits(16), rng.getrandbits(16), rng.getrandbits(32))


def pack(lanes, rng=None, keep_rate=1.0):
    # Fill beats in lane order. With a keep rate below one, absent lanes are
    # scattered between the present ones and carry random data.
    beats = []
    entries = []
    pending = list(lanes)
    pending.reverse()
    while pending:
        if rng is not None and keep_rate < 1.0 and rng.random() > keep_rate:
            entries.append(None)
        else:
            entries.append(pending.pop())
        if len(entries) == LANES:
            beats.append(beat(entries, rng))
            entries = []
    if entries:
        beats.append(beat(entries, rng))
    return beats


def beat(entries, rng=None):
    result = NzBeat.from_lanes(entries)
    if rng is not None:
        for index in range(LANES):
            if not result.keep >> index & 1:
                result.lanes[index] = garbage(rng)
    return result


def sorted_columns(rng, count, n_cols):
    return sorted(rng.randrange(n_cols) for _ in range(count))


def random_job(rng, n_rows, n_cols, count, keep_rate=1.0, rows=None):
    columns = sorted_columns(rng, count, n_cols)
    lanes = []
    for col in columns:
        row = rng.choice(rows) if rows is not None else rng.randrange(n_rows)
        lanes.append((row, col, moderate(rng)))
    return Job(n_rows, n_cols, pack(lanes, rng, keep_rate), vector(rng, n_cols))


def own_columns(n_rows, triples):
    # One column per lane, so that each lane gets its own x.
    lanes = []
    vec = vector(random.Random(0), len(triples))
    for col, (row, value, x) in enumerate(triples):
        lanes.append((row, col, value))
        set_x(vec, col, x)
    return Job(n_rows, len(triples), pack(lanes), vec)


# Cases

def case_workload(rng):
    n_rows, n_cols, count = 8192, 1024, 32768
    lanes = [(rng.randrange(n_rows), col, moderate(rng)) for col in sorted_columns(rng, count, n_cols)]
    return [Job(n_rows, n_cols, pack(lanes), vector(rng, n_cols))]


def case_smoke(rng):
    vec = [[f32(float(8 * k + i + 1)) for i in range(VECTOR_ENTRIES)] for k in range(3)]
    first = [
        beat([(0, 0, f32(1.0)), (1, 0, f32(2.0)), (8, 1, f32(3.0)), (39, 2, f32(-1.0))]),
        beat([None, (0, 5, f32(0.5)), None, (17, 9, f32(4.0)), (0, 9, f32(-0.25))]),
        beat([(2, 23, f32(1.0))] + [None] * 14 + [(3, 23, f32(2.0))]),
    ]
    second = random_job(rng, 40, 24, 56, keep_rate=0.8)
    return [Job(40, 24, first, vec), second]


def case_r1_order(rng):
    big = pow2(24)
    vec = vector(rng, 16, value=ONE)
    preset = beat([(5, 0, big)])
    older = beat([(1, 1, ONE), (9, 1, ONE), (17, 1, ONE), (25, 1, ONE)])
    newer = [None] * LANES
    newer[3] = (5, 2, ONE)
    newer[10] = (5, 2, MINUS_ONE)
    jobs = [Job(64, 16, [preset, older, beat(newer)], vec)]

    # preset carried by the older beat itself
    older_preset = beat([(1, 1, ONE), (9, 1, ONE), (17, 1, ONE), (25, 1, ONE), (5, 1, big)])
    jobs.append(Job(64, 16, [older_preset, beat(newer)], vec))

    # Repeat the pair with a fresh row each time. Preset rows and filler rows
    # are kept apart so that every pair lands on exactly 2**24.
    n_rows = 8192
    preset_rows = set()
    filler_rows = set()

    def filler(partition=None):
        while True:
            row = rng.randrange(n_rows)
            if partition is not None:
                row = row & ~7 | partition
            if row not in preset_rows:
                filler_rows.add(row)
                return row

    beats = []
    for pair in range(32):
        crowded = pair % 8
        row = rng.randrange(n_rows)
        while row in preset_rows or row in filler_rows or row & 7 == crowded:
            row = rng.randrange(n_rows)
        preset_rows.add(row)
        col = 2 * pair
        lanes = [(filler(crowded), col, moderate(rng)) for _ in range(4)]
        lanes.append((row, col, big))
        for _ in range(rng.randrange(12)):
            lanes.append((filler(), col, moderate(rng)))
        beats.append(beat(lanes))

        late = rng.randrange(4, 16)
        newer = [None] * LANES
        for index in range(LANES):
            if rng.random() < 0.5:
                newer[index] = (filler(), col + 1, moderate(rng))
        newer[3] = (row, col + 1, ONE)
        newer[late] = (row, col + 1, MINUS_ONE)
        beats.append(beat(newer))
    jobs.append(Job(n_rows, 64, beats, vector(rng, 64, value=ONE)))
    return jobs


def case_r3_shared_word(rng):
    n_rows, n_cols = 256, 128
    pairs = [partition + 16 * rng.randrange(16) for partition in range(8)]
    lanes = []
    col = 0
    for step in range(1536):
        if rng.random() < 0.05:
            col = min(n_cols - 1, col + 1)
        if rng.random() < 0.6:
            base = rng.choice(pairs)
            row = base + 8 * rng.getrandbits(1)
        else:
            row = rng.randrange(n_rows)
        lanes.append((row, col, moderate(rng)))
    job = Job(n_rows, n_cols, pack(lanes), vector(rng, n_cols))
    return [job, job]


def case_r4_tail(rng):
    jobs = []
    for quiet in (3, 0):
        n_rows, n_cols, count = 1024, 256, 1040
        columns = sorted_columns(rng, count, n_cols)
        lanes = []
        for index, col in enumerate(columns):
            row = rng.randrange(n_rows)
            while index >= count - 40 and row & 7 == quiet:
                row = rng.randrange(n_rows)
            lanes.append((row, col, moderate(rng)))
        jobs.append(Job(n_rows, n_cols, pack(lanes), vector(rng, n_cols)))

    # one partition idle for the whole job, then only one partition busy
    rows_without = [row for row in range(512) if row & 7 != 6]
    jobs.append(random_job(rng, 512, 64, 200, rows=rows_without))
    rows_only = [row for row in range(512) if row & 7 == 2]
    jobs.append(random_job(rng, 512, 64, 100, rows=rows_only))
    return jobs


def case_r6_column_order(rng):
    jobs = []
    value = [moderate(rng) for _ in range(8)]

    jobs.append(Job(64, 4096, [beat([(1, 100, value[0]), (2, 5, value[1]),
                                     (3, 6, value[2]), (4, 101, value[3])])],
                    vector(rng, 4096)))

    # hole in the keep mask, absent lanes carry tempting columns
    lanes = [(1, 100, value[0]), None, (2, 5, value[1]), None, (3, 6, value[2]), (4, 101, value[3])]
    holey = beat(lanes)
    holey.lanes[1] = (7, 4000, value[4])
    holey.lanes[3] = (8, 3, value[5])
    jobs.append(Job(64, 4096, [holey], vector(rng, 4096)))

    # lane at the top column
    lanes = [(1, 100, value[0]), (2, 5, value[1]), (3, 6, value[2]), None, (4, 65535, value[3])]
    jobs.append(Job(64, 65536, [beat(lanes, rng)], vector(rng, 65536)))

    # dropped lanes leave the highest column alone, order is checked across beats
    first = beat([(1, 100, value[0]), (2, 5000, value[1]), (3, 200, value[2]),
                  (4, 150, value[3]), (5, 200, value[4]), (70, 300, value[5]),
                  (6, 250, value[6])])
    second = beat([None, (7, 249, value[7]), (8, 250, value[0]), None, (9, 4095, value[1]),
                   (10, 4095, value[2]), (11, 4096, value[3])], rng)
    jobs.append(Job(64, 4096, [first, second], vector(rng, 4096)))
    return jobs


def case_r7_limits(rng):
    jobs = []

    lanes = [(0, 0, moderate(rng)) for _ in range(40)]
    jobs.append(Job(1, 1, pack(lanes), vector(rng, 1)))

    columns = sorted([0, 65535] + [rng.randrange(65536) for _ in range(62)])
    rows = [0, 8191] + [rng.randrange(8192) for _ in range(62)]
    rng.shuffle(rows)
    lanes = [(row, col, moderate(rng)) for row, col in zip(rows, columns)]
    jobs.append(Job(8192, 65536, pack(lanes), vector(rng, 65536)))

    job = random_job(rng, 1000, 61, 300)
    job.beats.append(beat([(999, 60, moderate(rng)), (0, 60, moderate(rng))]))
    jobs.append(job)

    lanes = [(8191, 0, moderate(rng))] + [(rng.randrange(8192), 0, moderate(rng)) for _ in range(31)]
    jobs.append(Job(8192, 1, pack(lanes), vector(rng, 1)))

    columns = sorted([65535] + [rng.randrange(65536) for _ in range(15)])
    lanes = [(0, col, moderate(rng)) for col in columns]
    jobs.append(Job(1, 65536, pack(lanes), vector(rng, 65536)))

    jobs.append(random_job(rng, 17, 8, 24))
    jobs.append(random_job(rng, 16, 9, 24))
    return jobs


def case_r8_vector_length(rng):
    n_rows, n_cols = 128, 64
    jobs = []
    for beats in (9, 7, 11, 1):
        faulty = random_job(rng, n_rows, n_cols, 160)
        faulty.vector = vector(rng, n_cols, beats=beats)
        jobs.append(faulty)
        jobs.append(random_job(rng, n_rows, n_cols, 160))

    # short vector that no lane reaches
    lanes = [(rng.randrange(n_rows), col, moderate(rng)) for col in sorted_columns(rng, 64, 48)]
    jobs.append(Job(n_rows, n_cols, pack(lanes), vector(rng, n_cols, beats=6)))
    jobs.append(random_job(rng, n_rows, n_cols, 160))
    return jobs


def case_vec_short_order(rng):
    vec = vector(rng, 64, beats=2)
    lanes = [(1, 3, moderate(rng)), (2, 20, moderate(rng)), (3, 10, moderate(rng)),
             (4, 30, moderate(rng)), (5, 20, moderate(rng))]
    return [Job(32, 64, [beat(lanes)], vec), random_job(rng, 32, 64, 48)]


def case_r10_pattern(rng):
    jobs = []
    for crowded in (0, 5):
        n_rows, n_cols, count = 8192, 512, 8192
        columns = sorted_columns(rng, count, n_cols)
        lanes = []
        for index, col in enumerate(columns):
            lane = index % LANES
            partition = 0 if lane < 4 else (lane - 4) // 2 + 1
            partition = (partition + crowded) % 8
            lanes.append((partition + 8 * rng.randrange(1024), col, moderate(rng)))
        jobs.append(Job(n_rows, n_cols, pack(lanes), vector(rng, n_cols)))
    return jobs


def case_one_partition(rng):
    rows = [row for row in range(2048) if row & 7 == 4]
    return [random_job(rng, 2048, 256, 1024, rows=rows)]


def case_same_row(rng):
    n_rows, n_cols = 32, 32
    lanes = []
    for col in range(n_cols):
        pattern = col % 4
        for lane in range(LANES):
            if pattern == 0:
                row = col % n_rows
            elif pattern == 1:
                row = (col + lane % 2 * 8) % n_rows
            elif pattern == 2:
                row = (col + 8 * (lane % 4)) % n_rows
            else:
                row = rng.randrange(n_rows)
            lanes.append((row, col, moderate(rng, spread=24)))
    return [Job(n_rows, n_cols, pack(lanes), vector(rng, n_cols))]


def case_errors(rng):
    n_rows, n_cols = 100, 200
    jobs = []

    def job(lanes, vec_beats=None):
        return Job(n_rows, n_cols, pack(lanes, rng, keep_rate=0.75), vector(rng, n_cols, beats=vec_beats))

    def value():
        return moderate(rng)

    # row only
    bad_rows = [100, 101, 103, 107, 8191, 8192, 0xFFFF, 0x2005]
    lanes = []
    for index in range(64):
        row = bad_rows[index // 8] if index % 8 == 3 else rng.randrange(n_rows)
        lanes.append((row, index * 3, value()))
    jobs.append(job(lanes))

    # column only, a dropped column leaves the highest column alone
    lanes = [(1, 10, value()), (2, 200, value()), (3, 150, value()), (4, 65535, value()),
             (5, 151, value()), (6, 255, value()), (7, 199, value()), (8, 199, value()),
             (9, 0xFFFF, value())]
    jobs.append(job(lanes))

    # order only
    lanes = []
    col = 0
    for index in range(48):
        if index % 7 == 6:
            lanes.append((rng.randrange(n_rows), max(0, col - 1 - rng.randrange(col + 1)), value()))
        else:
            col = min(n_cols - 1, col + rng.randrange(5))
            lanes.append((rng.randrange(n_rows), col, value()))
    jobs.append(job(lanes))

    # every kind, with lanes that fail more than one check
    lanes = [(1, 20, value()), (120, 30, value()), (2, 10, value()), (3, 300, value()),
             (150, 250, value()), (4, 25, value()), (130, 5, value()), (5, 25, value()),
             (6, 199, value()), (7, 100, value()), (8, 199, value())]
    jobs.append(job(lanes))

    # clean
    jobs.append(random_job(rng, n_rows, n_cols, 80, keep_rate=0.75))

    # short vector on top of the others
    lanes = [(1, 20, value()), (120, 30, value()), (2, 10, value()), (3, 300, value()),
             (4, 150, value()), (5, 160, value()), (6, 40, value())]
    jobs.append(job(lanes, vec_beats=20))

    # rows past 8191 never alias
    lanes = [(5, 0, value()), (0x2005, 1, value()), (0x8005, 2, value()), (8191, 3, value()),
             (0xFFFF, 4, value()), (5, 5, value())]
    jobs.append(Job(8192, 8, [beat(lanes, rng)], vector(rng, 8)))

    # columns past N_COLS inside the last vector beat
    lanes = [(0, 59, value()), (1, 60, value()), (2, 61, value()), (3, 63, value()), (4, 60, value())]
    jobs.append(Job(16, 61, [beat(lanes, rng)], vector(rng, 61)))
    return jobs


def tie_below_boundary():
    # Find significands whose product lies just under a power of two but
    # rounds up to it at 24 bits.
    low = (1 << 47) - (1 << 22)
    for first in range(11863283, 11863283 + 100000):
        second = -(-low // first)
        if second < (1 << 24) and first * second < (1 << 47):
            return first, second
    raise RuntimeError("no operand pair found")


def case_fp_edge(rng):
    first, second = tie_below_boundary()
    near_a = -63 + 127 << 23 | (first & 0x7FFFFF)
    near_b = -64 + 127 << 23 | (second & 0x7FFFFF)
    minus = 1 << 31
    triples = [
        (0, 0x3F7FFFFF, 0x00800000),
        (1, 0xBF7FFFFF, 0x00800000),
        (2, 0x00000001, f32(2.0)),
        (2, ONE, ONE),
        (3, ONE, 0x007FFFFF),
        (4, 0x7F000000, f32(4.0)),
        (5, 0xFF000000, f32(4.0)),
        (6, 0x7F800000, 0x00000000),
        (7, 0x7F800000, f32(2.0)),
        (7, 0xFF800000, f32(2.0)),
        (8, 0x7FA00000, ONE),
        (8, ONE, ONE),
        (9, f32(1.5), ONE),
        (9, f32(-1.5), ONE),
        (10, 0x80C00000, ONE),
        (10, 0x00800000, ONE),
        (10, minus, ONE),
        (11, 0x00C00000, ONE),
        (11, 0x80800000, ONE),
        (12, 0x3F800001, f32(1.5)),
        (13, 0x3F800003, f32(1.5)),
        (14, pow2(24), ONE),
        (14, ONE, ONE),
        (15, pow2(24), ONE),
        (15, f32(3.0), ONE),
        (16, pow2(-100), pow2(-30)),
        (16, minus | pow2(-100), pow2(-30)),
        (17, pow2(-63), pow2(-63)),
        (18, near_a, near_b),
        (19, 0x7F7FFFFF, ONE),
        (19, 0x7F7FFFFF, ONE),
        (20, 0x7F800000, ONE),
        (20, f32(-3.0), ONE),
        (21, 0xFF800000, f32(2.0)),
        (22, ONE, 0x7FC00001),
        (22, ONE, ONE),
        (23, 0xFFC00000, ONE),
        (24, 0x00800000, ONE),
        (24, 0x00800000, ONE),
        (25, 0x7F800000, 0x00000001),
        (26, 0x80000001, 0x00000001),
        (27, minus, f32(-2.0)),
        (28, pow2(30), ONE),
        (28, ONE, ONE),
        (29, f32(1e30), ONE),
        (29, ONE, ONE),
        (29, f32(-1e30), ONE),
        (30, 0x7F7FFFFF, f32(-1.0)),
        (30, 0x7F7FFFFF, f32(-1.0)),
        (31, 0xFF7FFFFF, 0xBF800001),
        (32, f32(1.5), f32(2.0)),
        (32, 0x3F800000, 0x34000000),
        (33, 0x00FFFFFF, 0x3F000000),
        (34, 0x00800000, 0x3F000000),
        (35, 0x00800001, 0x3F7FFFFF),
        (36, 0x4B800000, ONE),
        (36, minus | pow2(0), ONE),
        (36, minus | pow2(0), ONE),
        (37, 0x5F800000, 0x5F800000),
        (38, 0x5F7FFFFF, 0x5F800000),
        (39, 0x1F800000, 0x1F800000),
        (39, 0x1F800000, 0x1F800000),
    ]
    jobs = [own_columns(64, triples)]

    # single products over wild and threshold operands
    products = []
    for row in range(512):
        a, b = edge_pair(rng) if row % 2 else (wild(rng), wild(rng))
        products.append((row, a, b))
    jobs.append(own_columns(512, products))

    # short sums near the thresholds
    sums = []
    for index in range(512):
        row = rng.randrange(128)
        if rng.random() < 0.5:
            a, b = edge_pair(rng)
        else:
            a, b = moderate(rng, spread=30), moderate(rng, spread=30)
        sums.append((row, a, b))
    jobs.append(own_columns(128, sums))

    jobs.append(jobs[0])
    return jobs


def case_empty_job(rng):
    jobs = [Job(40, 24, [beat([])], vector(rng, 24))]
    jobs.append(random_job(rng, 40, 24, 30))
    jobs.append(Job(40, 24, [beat([], rng)], vector(rng, 24)))
    jobs.append(Job(8192, 3, [beat([], rng) for _ in range(3)], vector(rng, 3)))
    tail = random_job(rng, 40, 24, 32)
    tail.beats.append(beat([], rng))
    jobs.append(tail)

    # empty beats between full ones
    middle = random_job(rng, 40, 24, 48)
    middle.beats[1:1] = [beat([], rng), beat([])]
    jobs.append(middle)
    return jobs


def case_late_columns(rng):
    first = Job(16, 65536, [beat([(3, 0, moderate(rng))])], vector(rng, 65536))
    second = Job(16, 8, [beat([(1, 0, moderate(rng)), (3, 2, moderate(rng)), (3, 7, moderate(rng))])],
                 vector(rng, 8))
    return [first, second]


def case_hazard_gap(rng):
    # Two updates of one word g empty beats apart, from the loop model's
    # counterexample with a five-cycle hazard window.
    jobs = []
    for second_row in (0, 8):
        for gap in range(11):
            beats = [beat([(0, 0, ONE)])]
            beats += [beat([]) for _ in range(gap)]
            beats.append(beat([(second_row, 0, f32(2.0))]))
            jobs.append(Job(16, 8, beats, vector(rng, 8, value=ONE)))
    return jobs


def case_drain_stall(rng):
    # Three drain beats with one lane on each partition, from the link
    # model's counterexample of an isolated drain request.
    lanes = [(row, row, f32(float(row + 1))) for row in range(8)]
    vec = vector(rng, 8, value=ONE)
    return [Job(48, 8, pack(lanes), vec)]


# Each entry is a folder name, a seed and a builder that returns the jobs.
CASES = [
    ("workload", 1, case_workload),
    ("smoke", 2, case_smoke),
    ("r1_order", 3, case_r1_order),
    ("r3_shared_word", 4, case_r3_shared_word),
    ("r4_tail", 5, case_r4_tail),
    ("r6_column_order", 6, case_r6_column_order),
    ("r7_limits", 7, case_r7_limits),
    ("r8_vector_length", 8, case_r8_vector_length),
    ("vec_short_order", 9, case_vec_short_order),
    ("r10_pattern", 10, case_r10_pattern),
    ("one_partition", 11, case_one_partition),
    ("same_row", 12, case_same_row),
    ("errors", 13, case_errors),
    ("fp_edge", 14, case_fp_edge),
    ("empty_job", 15, case_empty_job),
    ("late_columns", 16, case_late_columns),
    ("hazard_gap", 17, case_hazard_gap),
    ("drain_stall", 18, case_drain_stall),
]


# Writer

def render(jobs):
    results = [run_job(job) for job in jobs]
    lines = {name: [] for name in FILES}
    lines["jobs.hex"].append(hex_line(header_record(jobs), JOB_DIGITS))
    for job, result in zip(jobs, results):
        lines["jobs.hex"].append(hex_line(job_record(job, result), JOB_DIGITS))
        for index, nz_beat in enumerate(job.beats):
            last = index == len(job.beats) - 1
            lines["nz.hex"].append(hex_line(encode_nz(nz_beat, last), NZ_DIGITS))
        for index, entries in enumerate(job.vector):
            last = index == len(job.vector) - 1
            lines["vec.hex"].append(hex_line(encode_vec(entries, last), VEC_DIGITS))
        for index, entries in enumerate(result.drain):
            last = index == len(result.drain) - 1
            lines["dr.hex"].append(hex_line(encode_drain(entries, last), DRAIN_DIGITS))
    return {name: "\n".join(text) + "\n" for name, text in lines.items()}, results


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("names", nargs="*", help="cases to write, all by default")
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "tests", "cases"))
    parser.add_argument("--check", action="store_true",
                        help="compare with the files on disk instead of writing them")
    parser.add_argument("--list", action="store_true")
    options = parser.parse_args()

    known = [name for name, _, _ in CASES]
    if options.list:
        print("\n".join(known))
        return 0
    unknown = [name for name in options.names if name not in known]
    if unknown:
        print("unknown case: " + " ".join(unknown), file=sys.stderr)
        return 2

    stale = 0
    total = 0
    for name, seed, builder in CASES:
        if options.names and name not in options.names:
            continue
        jobs = builder(random.Random(seed))
        files, results = render(jobs)
        folder = os.path.join(options.out, name)
        size = sum(len(text) for text in files.values())
        total += size
        dropped = sum(result.dropped for result in results)
        print("case {}: {} jobs, {} nz beats, {} vec beats, {} drain beats, {} dropped, {} kB".format(
            name, len(jobs), sum(len(job.beats) for job in jobs),
            sum(len(job.vector) for job in jobs), sum(len(r.drain) for r in results),
            dropped, size // 1024))
        if options.check:
            for file_name, text in files.items():
                path = os.path.join(folder, file_name)
                if not os.path.exists(path) or open(path).read() != text:
                    print("  stale: " + path)
                    stale += 1
            continue
        os.makedirs(folder, exist_ok=True)
        for file_name, text in files.items():
            with open(os.path.join(folder, file_name), "w") as handle:
                handle.write(text)

    print("total {} kB".format(total // 1024))
    if stale:
        print("{} files differ from the generator".format(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

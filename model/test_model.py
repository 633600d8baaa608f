#!/usr/bin/env python3
# Reference model self-check

import argparse
import os
import random
import sys

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import spmv_model as model
from gen_cases import FILES, REPOSITORY, beat, f32, pow2, vector

MIN_NORMAL = 0x00800000

# operation, a, b, expected
DIRECTED = [
    ("mul", 0x3F7FFFFF, 0x00800000, 0x00000000),
    ("mul", 0xBF7FFFFF, 0x00800000, 0x80000000),
    ("mul", 0x00800001, 0x3F7FFFFF, 0x00800000),
    ("mul", 0x00FFFFFF, 0x3F000000, 0x00000000),
    ("mul", 0x1F800000, 0x1F800000, 0x00000000),
    ("mul", 0x20000000, 0x20000000, 0x00800000),
    ("mul", 0x00000001, 0x40000000, 0x00000000),
    ("mul", 0x80000001, 0x40000000, 0x80000000),
    ("mul", 0x3F800000, 0x007FFFFF, 0x00000000),
    ("mul", 0x7F000000, 0x40800000, 0x7F800000),
    ("mul", 0xFF000000, 0x40800000, 0xFF800000),
    ("mul", 0x5F800000, 0x5F800000, 0x7F800000),
    ("mul", 0x5F7FFFFF, 0x5F800000, 0x7F7FFFFF),
    ("mul", 0x7F800000, 0x00000000, 0x7FC00000),
    ("mul", 0x7F800000, 0x00000001, 0x7FC00000),
    ("mul", 0xFF800000, 0x40000000, 0xFF800000),
    ("mul", 0x7FA00000, 0x3F800000, 0x7FC00000),
    ("mul", 0xFFFFFFFF, 0x00000000, 0x7FC00000),
    ("mul", 0x80000000, 0xC0000000, 0x00000000),
    ("mul", 0x3F800001, 0x3FC00000, 0x3FC00002),
    ("mul", 0x3F800003, 0x3FC00000, 0x3FC00004),
    ("add", 0x00000000, 0x80000000, 0x00000000),
    ("add", 0x80000000, 0x80000000, 0x80000000),
    ("add", 0x80000000, 0x00000001, 0x00000000),
    ("add", 0x80000001, 0x80000000, 0x80000000),
    ("add", 0x3FC00000, 0xBFC00000, 0x00000000),
    ("add", 0x80C00000, 0x00800000, 0x80000000),
    ("add", 0x00C00000, 0x80800000, 0x00000000),
    ("add", 0x00800000, 0x00800000, 0x01000000),
    ("add", 0x4B800000, 0x3F800000, 0x4B800000),
    ("add", 0x4B800000, 0x40400000, 0x4B800002),
    ("add", 0x4B800000, 0xBF800000, 0x4B7FFFFF),
    ("add", 0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    ("add", 0xFF7FFFFF, 0xFF7FFFFF, 0xFF800000),
    ("add", 0x7F800000, 0xFF800000, 0x7FC00000),
    ("add", 0x7F800000, 0x7F800000, 0x7F800000),
    ("add", 0xFF800000, 0x7F7FFFFF, 0xFF800000),
    ("add", 0x7FC00001, 0x3F800000, 0x7FC00000),
    ("add", 0xFFC00000, 0x7F800000, 0x7FC00000),
    ("add", 0x40400000, 0x34000000, 0x40400000),
    ("add", 0x4E800000, 0x3F800000, 0x4E800000),
]

failures = []


def check(label, got, expected):
    if got != expected:
        failures.append(label)
        print("  FAIL {}: got {:#010x}, expected {:#010x}".format(label, got, expected))


# Directed operands

def test_directed(wrong):
    print("directed FP cases: {}".format(len(DIRECTED)))
    table = list(DIRECTED)
    if wrong:
        operation, a, b, expected = table[0]
        table[0] = (operation, a, b, 0x00800000)
        print("  expecting one failure (0x3F7FFFFF times 0x00800000 given as 0x00800000)")
    for operation, a, b, expected in table:
        routine = model.fp_mul if operation == "mul" else model.fp_add
        check("{} {:#010x} {:#010x}".format(operation, a, b), routine(a, b), expected)
        check("{} {:#010x} {:#010x} swapped".format(operation, b, a), routine(b, a), expected)


# Random operands against numpy

def random_words(rng, count, low, high):
    signs = rng.integers(0, 2, count, dtype=numpy.uint32) << 31
    exponents = rng.integers(low, high + 1, count, dtype=numpy.uint32) << 23
    mantissas = rng.integers(0, 1 << 23, count, dtype=numpy.uint32)
    return signs | exponents | mantissas


def comparable(word, operation):
    # Skip results that a bounded-exponent IEEE unit gives as subnormal or
    # rounds up to the smallest normal, since the rules differ there.
    magnitude = word & 0x7FFFFFFF
    if magnitude == 0:
        return operation == "add"
    return magnitude > MIN_NORMAL


def test_numpy(count):
    rng = numpy.random.default_rng(20240)
    for label, low, high in (("moderate", 127 - 30, 127 + 30), ("full range", 1, 254)):
        a = random_words(rng, count, low, high)
        b = random_words(rng, count, low, high)
        with numpy.errstate(all="ignore"):
            products = (a.view(numpy.float32) * b.view(numpy.float32)).view(numpy.uint32)
            sums = (a.view(numpy.float32) + b.view(numpy.float32)).view(numpy.uint32)
        compared = 0
        for index in range(count):
            x, y = int(a[index]), int(b[index])
            for operation, reference, routine in (("mul", products, model.fp_mul),
                                                  ("add", sums, model.fp_add)):
                expected = int(reference[index])
                if not comparable(expected, operation):
                    continue
                compared += 1
                check("{} {:#010x} {:#010x} against numpy".format(operation, x, y), routine(x, y), expected)
        print("numpy float32, {} operands: {} results compared".format(label, compared))


# Job rules

def test_jobs():
    print("job rules")
    one = f32(1.0)
    big = pow2(24)

    rng = random.Random(1)
    older = beat([(1, 1, one), (9, 1, one), (17, 1, one), (25, 1, one)])
    newer = [None] * model.LANES
    newer[3] = (5, 2, one)
    newer[10] = (5, 2, f32(-1.0))
    job = model.Job(64, 16, [beat([(5, 0, big)]), older, beat(newer)], vector(rng, 16, value=one))
    result = model.run_job(job)
    check("stream order on row 5", result.sums[5], 0x4B7FFFFF)
    order = [lane for _, lane, _, _ in result.updates[5]]
    check("row 5 update order", int(order == [0, 3, 10]), 1)

    lanes = [(1, 100, one), (2, 5, one), (3, 6, one), (4, 101, one)]
    vec = vector(rng, 4096)
    result = model.run_job(model.Job(64, 4096, [beat(lanes)], vec))
    check("order drops counted", result.dropped, 2)
    check("order error bit", result.error, model.ERROR_ORDER)
    check("lane 101 paired with x[101]", result.sums[4], model.fp_mul(vec[12][5], one))

    result = model.run_job(model.Job(40, 24, [beat([])], vector(rng, 24)))
    check("empty job drains zeros", int(result.drain == [[0] * 16] * 3), 1)

    lanes = [(1, 3, one), (2, 20, one), (3, 10, one)]
    result = model.run_job(model.Job(32, 64, [beat(lanes)], vector(rng, 64, beats=2)))
    check("short vector drops", result.dropped, 2)
    check("short vector error bits", result.error, model.ERROR_VEC | model.ERROR_ORDER)

    lanes = [(1, 3, one), (2, 20, one), (3, 63, one)]
    result = model.run_job(model.Job(32, 64, [beat(lanes)], vector(rng, 64, beats=9)))
    check("long vector error bit", result.error, model.ERROR_VEC)
    check("long vector drops nothing", result.dropped, 0)

    lanes = [(1000, 0, one), (0x2005, 0, one), (7, 0, one)]
    result = model.run_job(model.Job(1000, 8, [beat(lanes)], vector(rng, 8)))
    check("drain beats for 1000 rows", len(result.drain), 63)
    check("rows past N_ROWS read zero", result.drain[62][8], 0)
    check("row drops", result.dropped, 2)


# Generated case folders

def read_hex(path, digits):
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.rstrip("\n")
            if len(text) != digits or any(c not in "0123456789abcdefABCDEF" for c in text):
                raise ValueError("{} line {}: not {} hex digits".format(path, number, digits))
            values.append(int(text, 16))
    return values


def test_case(folder):
    name = os.path.basename(folder)
    records = read_hex(os.path.join(folder, "jobs.hex"), model.JOB_DIGITS)
    nz = read_hex(os.path.join(folder, "nz.hex"), model.NZ_DIGITS)
    vec = read_hex(os.path.join(folder, "vec.hex"), model.VEC_DIGITS)
    drain = read_hex(os.path.join(folder, "dr.hex"), model.DRAIN_DIGITS)

    header, _ = model.decode_words(records[0], 8, 256)
    check(name + " job count", header[0], len(records) - 1)
    check(name + " nz beats", header[1], len(nz))
    check(name + " vec beats", header[2], len(vec))
    check(name + " drain beats", header[3], len(drain))

    nz_at = vec_at = drain_at = 0
    for record in records[1:]:
        words, _ = model.decode_words(record, 8, 256)
        beats = []
        for index in range(words[2]):
            nz_beat, last = model.decode_nz(nz[nz_at + index])
            beats.append(nz_beat)
            check(name + " nz_last placement", last, int(index == words[2] - 1))
        entries = []
        for index in range(words[3]):
            values, last = model.decode_words(vec[vec_at + index], 8, 256)
            entries.append(values)
            check(name + " vec_last placement", last, int(index == words[3] - 1))

        job = model.Job(words[0] + 1, words[1] + 1, beats, entries)
        result = model.run_job(job)
        expected = [model.encode_drain(beat_entries, index == len(result.drain) - 1)
                    for index, beat_entries in enumerate(result.drain)]
        check(name + " drain beats of job", words[4], len(expected))
        check(name + " drain data", int(drain[drain_at:drain_at + words[4]] == expected), 1)
        check(name + " job record", record, model.job_record(job, result))
        nz_at += words[2]
        vec_at += words[3]
        drain_at += words[4]
    return len(records) - 1


def test_cases(root):
    if not os.path.isdir(root):
        print("no case folders under " + root)
        return
    names = sorted(name for name in os.listdir(root)
                   if all(os.path.exists(os.path.join(root, name, file)) for file in FILES))
    for name in names:
        jobs = test_case(os.path.join(root, name))
        print("case {}: {} jobs read back".format(name, jobs))


def main():
    parser = argparse.ArgumentParser(description="Check the reference model.")
    parser.add_argument("--wrong", action="store_true", help="plant one wrong expected value")
    parser.add_argument("--count", type=int, default=20000, help="random operand pairs per range")
    parser.add_argument("--cases", default=os.path.join(REPOSITORY, "tests", "cases"))
    options = parser.parse_args()

    test_directed(options.wrong)
    test_numpy(options.count)
    test_jobs()
    test_cases(options.cases)

    if failures:
        print("MODEL FAIL: {} checks".format(len(failures)))
        return 1
    print("MODEL PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Bhilai-SpMV throughput model

import argparse
import os
import sys
from collections import deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import spmv_model as model
from test_model import read_hex

PARTITIONS = 8
PORT_LANES = 3
QUEUE_DEPTH = 32
WINDOW_DEPTH = 8
HAZARD_CYCLES = 6
QUEUE_DELAY = 3
CREDIT_DELAY = 5


class Partition:
    def __init__(self, pipes):
        self.pipes = pipes
        self.arriving = deque()
        self.queue = deque()
        self.window = []
        self.recent = deque([[] for _ in range(HAZARD_CYCLES)])
        self.freed = deque()

    def step(self, cycle):
        while self.arriving and self.arriving[0][0] <= cycle:
            self.queue.append(self.arriving.popleft()[1])

        # pick the oldest ready updates, one per bank
        busy = {row for issued in self.recent for row in issued}
        picked = []
        banks = set()
        waiting = set()
        for entry in self.window:
            bank = entry >> 1 & 3
            if entry not in busy and entry not in waiting and bank not in banks and len(picked) < self.pipes:
                picked.append(entry)
                banks.add(bank)
            waiting.add(entry)
        for entry in picked:
            self.window.remove(entry)
        self.recent.popleft()
        self.recent.append(picked)

        # refill the window from the queue and return the credits
        moved = 0
        while self.queue and len(self.window) < WINDOW_DEPTH and moved < self.pipes:
            self.window.append(self.queue.popleft())
            moved += 1
        if moved:
            self.freed.append((cycle + CREDIT_DELAY, moved))

    def credits_back(self, cycle):
        returned = 0
        while self.freed and self.freed[0][0] <= cycle:
            returned += self.freed.popleft()[1]
        return returned

    def idle(self):
        return not (self.arriving or self.queue or self.window or self.freed)


def simulate(beats, pipes):
    partitions = [Partition(pipes) for _ in range(PARTITIONS)]
    credits = [QUEUE_DEPTH] * PARTITIONS
    pending = deque(beats)
    older = pending.popleft() if pending else []
    newer = pending.popleft() if pending else []
    cycle = 0
    last_taken = 0
    sent_lanes = 0

    while older or newer or pending or not all(part.idle() for part in partitions):
        for index, part in enumerate(partitions):
            credits[index] += part.credits_back(cycle)

        # older beat first, lane order within each partition
        room = [min(PORT_LANES, credit) for credit in credits]
        taken = set()
        chosen = []
        for lane, row in older:
            part = row & 7
            if room[part]:
                room[part] -= 1
                taken.add(lane)
                chosen.append((lane, row))
        left = {row & 7 for lane, row in older if (lane, row) not in chosen}

        # newer lanes in their own positions behind every older lane of their partition
        blocked = set()
        moved = []
        for lane, row in newer:
            part = row & 7
            if part in left or part in blocked or lane in taken or not room[part]:
                blocked.add(part)
                continue
            room[part] -= 1
            moved.append((lane, row))

        for lane, row in chosen + moved:
            part = row & 7
            credits[part] -= 1
            partitions[part].arriving.append((cycle + QUEUE_DELAY, row >> 3))
            sent_lanes += 1
        older = [lane for lane in older if lane not in chosen]
        newer = [lane for lane in newer if lane not in moved]
        while not older and (newer or pending):
            older, newer = newer, []
            if pending:
                newer = pending.popleft()
                last_taken = cycle + 1
        for part in partitions:
            part.step(cycle)
        cycle += 1
        if cycle > 100 * (len(beats) + 100):
            raise RuntimeError("throughput model does not finish")

    span = last_taken + 1
    return sent_lanes, span, cycle


def case_beats(folder, job_index):
    records = read_hex(os.path.join(folder, "jobs.hex"), model.JOB_DIGITS)
    nz = read_hex(os.path.join(folder, "nz.hex"), model.NZ_DIGITS)
    start = 0
    for record in records[1:job_index + 1]:
        start += model.decode_words(record, 8, 256)[0][2]
    words, _ = model.decode_words(records[job_index + 1], 8, 256)
    beats = []
    for word in nz[start:start + words[2]]:
        nz_beat, _ = model.decode_nz(word)
        beats.append([(lane, nz_beat.lanes[lane][0]) for lane in range(model.LANES)
                      if nz_beat.keep >> lane & 1])
    return beats


def main():
    parser = argparse.ArgumentParser(description="Estimate the sustained nonzero rate of a case.")
    parser.add_argument("case", nargs="?", default="workload")
    parser.add_argument("--job", type=int, default=0)
    parser.add_argument("--pipes", type=int, default=2)
    options = parser.parse_args()

    folder = options.case
    if not os.path.isdir(folder):
        folder = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))),
                              "tests", "cases", options.case)
    beats = case_beats(folder, options.job)
    lanes, span, cycles = simulate(beats, options.pipes)
    print("case {} job {}: {} lanes, {} beats over {} cycles, {} cycles to empty".format(
        os.path.basename(folder), options.job, lanes, len(beats), span, cycles))
    print("rate {:.2f} nonzeros a cycle".format(lanes / span))
    return 0


if __name__ == "__main__":
    sys.exit(main())
